Release run on the layout of signoff-4
======================================

``signoff run signoff/crocus_dre.toml --release --out <scratch> -j 8`` on the same build as runs record signoff-4
(content of commit cf2c612; commit 93c436a adds only runs/ and the README, including the runs/signoff.csv that this
run compares against). About 12 minutes.

::

    SIGNOFF PASS crocus_dre: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of signoff-4 passed again with the same figures (setup +0.078 ns, hold +0.031 ns, 28 of 28 electrical
items, 75 of 75 slack items, LVS 10 of 10), and record passed 24 of 24 items against runs/signoff.csv.

What the release run left out, as its own notes say: the kit's extra DRC rules ("not run: this is a release of over
10,000 cells"; the deck took 708 s here against 6,266 s in signoff-4, which ran the 862 rules with no marker), and
density, which neither run checked. The SRAM is a black box in DRC and LVS in both.

Release run on the layout of signoff-6
======================================

``signoff run signoff/crocus_dre.toml --release --out build/signoff/release -j 8`` on the same build as runs record
signoff-6 (files of commit 9a22e9e, with the runs/signoff.csv that signoff-6 wrote, committed afterwards). About
14 minutes, while that build's own checks ran.

::

    SIGNOFF PASS crocus_dre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check of signoff-6 passed again with the same figures (setup +0.070 ns, hold +0.057 ns, 28 of 28 electrical
items, 75 of 75 slack items, LVS 10 of 10, goals 6 of 6), and record passed 24 of 24 items against runs/signoff.csv.

What the release run left out, as its own notes say: the kit's extra DRC rules ("not run: this is a release of over
10,000 cells"; signoff-6 ran the 862 rules with no marker), and density, which neither run checked. The SRAM is a
black box in DRC and LVS in both. lock is not applicable in a clone without the locked folder.

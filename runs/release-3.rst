Release run on the layout of signoff-8
======================================

``signoff run signoff/crocus_dre.toml --release --out build/signoff/release -j 8`` on the same build as runs record
signoff-8 (files of commit 9bf0ee5, with the runs/signoff.csv that signoff-8 wrote, committed afterwards). Started
once signoff-8's signoff run had ended, while that build's own checks ran; it took 10 minutes.

::

    SIGNOFF PASS crocus_dre: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check of signoff-8 passed again with the same figures (setup +0.228 ns, hold +0.036 ns, 28 of 28 electrical
items, 75 of 75 slack items, LVS 10 of 10, goals 6 of 6), and record passed 25 of 25 items against runs/signoff.csv.

What the release run left out, as its own notes say: the kit's extra DRC rules ("not run: this is a release of over
10,000 cells"; signoff-8 ran the 862 rules with no marker), and density, which neither run checked. The SRAM is a
black box in DRC and LVS in both. lock is not applicable in a clone without the locked folder.

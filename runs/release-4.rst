Release run on the layout of signoff-9
======================================

``signoff run signoff/crocus_dre.toml --release --out build/signoff/release -j 6`` on the same build as runs record
signoff-9 (files of commit 0a9e4b7, with the runs/signoff.csv that signoff-9 wrote, committed afterwards). Started
once signoff-9's signoff run had ended, while that build's own checks ran; it took 11 minutes.

::

    SIGNOFF PASS crocus_dre: 30 passed; not applicable: lock, frozen, rebuilt, levels

Every check of signoff-9 passed again with the same figures (setup +0.271 ns, hold +0.037 ns, 28 of 28 electrical
items, 75 of 75 slack items, LVS 10 of 10, goals 6 of 6, faults 2 of 2), and record passed 26 of 26 items against
runs/signoff.csv.

What the release run left out, as its own notes say: the kit's extra DRC rules ("not run: this is a release of over
10,000 cells"; signoff-9 ran the 862 rules with no marker), and density, which neither run checked. The SRAM is a
black box in DRC and LVS in both. lock is not applicable in a clone without the locked folder.

Hand-off views read back, layout of commit 9bf0ee5 (release 1.1)
=================================================================

The views were written by ``make views`` inside ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` from a clean clone of
9bf0ee5 (runs record signoff-8) and read back there by ``sh scripts/check_views.sh build/views``: 79 passed, 0
failed. The hand-off SDC of each mode and corner gave the same worst slacks as the flow's constraints, every
difference 0.0 ps, as in runs record views-2.

Liberty against flat timing
---------------------------

Run as in runs record views-2: ``scripts/check_views_arcs.tcl`` for mode full at each corner, on the Liberty side
(``ARCS_SIDE=liberty``) and on the flat side (``ARCS_SIDE=flat VIEWS_STEP=session``), on a copy of that build's views,
six sessions side by side, from the clone's root; ``python3 scripts/views_arcs_table.py DIR`` made the table below
from the six logs. Each cell gives Liberty, flat and the difference in ps (figures in ns). The generator's last line:
"largest differences in ps: inputs 0.1, latest outputs 4.0, earliest outputs 85.2".

================  ====================  ==========  ======================  ======================  ======================
pin               figure                edge        slow                    typical                 fast
================  ====================  ==========  ======================  ======================  ======================
desc_valid        setup, data rise      rise_edge   -0.7216 -0.7216 +0.0    -0.5513 -0.5513 +0.0    -0.4418 -0.4418 +0.0
desc_valid        hold, data rise       rise_edge   1.1336 1.1336 +0.0      0.8137 0.8137 +0.0      0.6083 0.6083 +0.0
desc_valid        setup, data fall      rise_edge   -0.9276 -0.9276 +0.0    -0.6644 -0.6645 +0.1    -0.5073 -0.5073 +0.0
desc_valid        hold, data fall       rise_edge   1.3155 1.3155 +0.0      0.8971 0.8971 +0.0      0.6714 0.6714 +0.0
desc_data[0]      setup, data rise      rise_edge   -0.3566 -0.3567 +0.1    -0.3261 -0.3262 +0.1    -0.2820 -0.2820 +0.0
desc_data[0]      hold, data rise       rise_edge   0.5530 0.5530 +0.0      0.4505 0.4505 +0.0      0.3741 0.3741 +0.0
desc_data[0]      setup, data fall      rise_edge   -0.4428 -0.4428 +0.0    -0.3624 -0.3624 +0.0    -0.3161 -0.3161 +0.0
desc_data[0]      hold, data fall       rise_edge   0.6472 0.6472 +0.0      0.4929 0.4929 +0.0      0.4091 0.4091 +0.0
fab_in_data[0]    setup, data rise      rise_edge   -0.6021 -0.6021 +0.0    -0.4430 -0.4430 +0.0    -0.3407 -0.3407 +0.0
fab_in_data[0]    hold, data rise       rise_edge   0.7407 0.7406 +0.1      0.5319 0.5319 +0.0      0.4060 0.4060 +0.0
fab_in_data[0]    setup, data fall      rise_edge   -0.5884 -0.5884 +0.0    -0.4320 -0.4320 +0.0    -0.3421 -0.3421 +0.0
fab_in_data[0]    hold, data fall       rise_edge   0.7573 0.7573 +0.0      0.5389 0.5389 +0.0      0.4142 0.4142 +0.0
axil_wdata[0]     setup, data rise      rise_edge   -1.1540 -1.1540 +0.0    -0.7757 -0.7757 +0.0    -0.5363 -0.5363 +0.0
axil_wdata[0]     hold, data rise       rise_edge   1.3534 1.3535 -0.1      0.9020 0.9020 +0.0      0.6269 0.6269 +0.0
axil_wdata[0]     setup, data fall      rise_edge   -1.2426 -1.2426 +0.0    -0.8137 -0.8137 +0.0    -0.5699 -0.5699 +0.0
axil_wdata[0]     hold, data fall       rise_edge   1.4547 1.4547 +0.0      0.9474 0.9474 +0.0      0.6625 0.6625 +0.0
cmd_data[0]       latest rise           rise_edge   3.0289 3.0314 -2.5      1.9501 1.9533 -3.2      1.3458 1.3497 -3.9
cmd_data[0]       earliest rise         rise_edge   3.0289 2.9496 +79.3     1.9501 1.8920 +58.1     1.3458 1.2979 +47.9
cmd_data[0]       latest fall           rise_edge   2.9923 2.9951 -2.8      1.9255 1.9290 -3.5      1.3348 1.3388 -4.0
cmd_data[0]       earliest fall         rise_edge   2.9923 2.9162 +76.1     1.9255 1.8700 +55.5     1.3348 1.2879 +46.9
fab_out_data[0]   latest rise           rise_edge   2.5015 2.5014 +0.1      1.5992 1.5992 +0.0      1.0961 1.0961 +0.0
fab_out_data[0]   earliest rise         rise_edge   2.5015 2.4473 +54.2     1.5992 1.5581 +41.1     1.0961 1.0627 +33.4
fab_out_data[0]   latest fall           rise_edge   2.4944 2.4943 +0.1      1.5961 1.5961 +0.0      1.0946 1.0946 +0.0
fab_out_data[0]   earliest fall         rise_edge   2.4944 2.4408 +53.6     1.5961 1.5562 +39.9     1.0946 1.0618 +32.8
axil_rdata[0]     latest rise           rise_edge   2.8250 2.8251 -0.1      1.7837 1.7837 +0.0      1.1924 1.1926 -0.2
axil_rdata[0]     earliest rise         rise_edge   2.8250 2.7405 +84.5     1.7837 1.7228 +60.9     1.1924 1.1435 +48.9
axil_rdata[0]     latest fall           rise_edge   2.8047 2.8047 +0.0      1.7708 1.7708 +0.0      1.1847 1.1849 -0.2
axil_rdata[0]     earliest fall         rise_edge   2.8047 2.7195 +85.2     1.7708 1.7097 +61.1     1.1847 1.1361 +48.6
clk_core_out      latest rise           clk         1.2886 1.2893 -0.7      0.8489 0.8496 -0.7      0.5998 0.6005 -0.7
clk_core_out      earliest rise         clk         1.2886 1.2484 +40.2     0.8489 0.8198 +29.1     0.5998 0.5751 +24.7
clk_core_out      latest fall           clk         1.3519 1.3526 -0.7      0.8991 0.8998 -0.7      0.6317 0.6324 -0.7
clk_core_out      earliest fall         clk         1.3519 1.3081 +43.8     0.8991 0.8684 +30.7     0.6317 0.6061 +25.6
================  ====================  ==========  ======================  ======================  ======================

Finding
-------

Inputs and the latest output times agree within 4.0 ps. The earliest output times do not: the Liberty model gives
the same figure for earliest and latest, and flat timing gives earliest outputs 40 to 85 ps earlier at slow, 29 to
61 ps at typical and 25 to 49 ps at fast (views-2, on release 1.0's layout: within 2.5 ps). A chip that closes hold
on its paths from these outputs with the Liberty model would read up to 85 ps too much hold margin.

Cause, from two more flat sessions at slow on the layout of runs record signoff-7: with the kit's Liberty the
earliest clk_core_out rise is 1.2901 ns against 1.3326 ns latest, and with the ORFS platform's Liberty (revision
0.1.3) 1.3113 ns against 1.3138 ns. The kit's revision 0.1.4 gives each input pin a real capacitance range (for
sg13g2_buf_16/A, rise 0.0150 to 0.0173 pF), where 0.1.3 gave a range of one value. OpenSTA takes the low end for
earliest arrivals, so every cell in the clock and output paths is 3 to 5% faster in the min analysis.
write_timing_model writes one table per arc, the latest.

Sign-off's own hold checks time the block flat with the same ranges, so the block's hold figures include them; the
gap is in the hand-off model only. Not fixed in release 1.1: the views are written as before, and the gap is listed
in the README's open items and the design review (row 24).

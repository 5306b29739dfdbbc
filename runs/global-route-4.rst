Global route with the wider TopMetal1 pitch
===========================================

The run on commit 9e45b30 (8 threads) kept the placement density at 0.60 and added vertical capacity in the band
over the middle pair of macro rows: TopMetal1 supply pairs at 151.2 um in place of 75.6 um, no derating on Metal4 to
TopMetal1, and 30 rounds of global routing. The clock balancing step ran after the tree, and repair margins of 15% on
slew and capacitance at placement.

Overflow by round, against global-route-2 on the 75.6 um grid::

    round           5        10       15      final
    global-route-2  17,165   6,232    4,308   4,178 (after 15)
    this run        4,495    235      46      54 (after 30)

Final report::

    Metal2          505292        237278           46.96%             0 /  1 /  3
    Metal3          623331        333915           53.57%             2 /  0 /  9
    Metal4          636955        227266           35.68%             0 /  2 / 12
    Metal5          967105        294452           30.45%             2 /  0 / 30
    TopMetal1       201490         43658           21.67%             0 /  0 /  0
    Total          2934173       1136569           38.74%             4 /  3 / 54

TopMetal1 resources rose from 128,382 to 201,490 and its use fell from 32% to 22%. The clock balancing step cut the
hold buffers of the tree stage from about 2,200 to 1,914, which also thinned the west region.

The repair that follows global routing in the stock flow then ran for 25 minutes and had reached 36,000 of 49,000
nets when it was stopped. That repair now runs on the routed database instead (flow/eco.tcl), on extracted wires.

Placement density against the overflow band
============================================

Global routing after the clock tree (global-route-2) left 4,178 overflow, almost all of it vertical and in one band
from y = 768 um to 1024 um, level with the row of Q0 and Q1 and the south edge of corridor A. Binned by 144 x 128 um,
the congestion report gave (overflow per bin, x from 0 to 2304 um across)::

    y  896   125  124  153  199  164  174  173  188  211  187  161  233  438   76   17   24
    y  768   129  140  149  112   76   62   82   77   76   65   43   49  155   30   15   25

The band runs across the west region too, where no macro stands. The cell area per bin there was 70 to 84%
against the placement target of 60%, while the south-west and south-east corners of the core stayed empty. The
first guess was local crowding, so the same floorplan was placed at lower density. Three runs on commit 2085ebe,
each from the same floorplan, with repair margins of 15% on slew and capacitance (base had none), 15 rounds of
global routing and 7 or 6 threads:

==========  ==================  ============  ========  ========  ========================================
run         placement density   total         Metal4    TopMetal1 band
==========  ==================  ============  ========  ========  ========================================
base        0.60                4,178         1,874     1,260     768 to 1024 um
density-45  0.45                13,237        5,928     4,331     512 to 1024 um
density-40  0.40                above 14,000  n/a       n/a       stopped after 15 rounds
density-75  0.75                4,912         2,069     1,468     768 to 1024 um
==========  ==================  ============  ========  ========  ========================================

Spreading made the band three times worse and wider. At 0.45, slices 2 and 3 had 123 and 181 registers outside
their corridor (41 and 5 at 0.60), and the west and east regions grew taller, so more of their own nets cross the
middle pair of macro rows. Those rows form a wall 1,441 um wide and 445 um high, over which only TopMetal1 and the
gaps between the macros' Metal4 straps run north-south. The nets in the band's overflow are mostly the output
buffer's entries, the sequencer's slot table and the coefficient registers in the west region, and the completion
slot state in the east region, which talk to both corridors.

The density is therefore left at 0.60. The next run adds vertical capacity where the band needs it: TopMetal1
supply pairs at twice the pitch (151.2 um), no global-routing derating on Metal4 to TopMetal1, 30 rounds of
global routing, and the clock balancing step that removes most of the 2,200 hold buffers in the west region.

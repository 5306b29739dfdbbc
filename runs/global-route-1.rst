Global route derating
=====================

The same placement (commit ac0862d, placement-1) was routed globally twice, with only the layer derating changed.
Lighter derating left a fraction of the overflow::

    derating Metal2 / Metal3 / Metal4 and up   overflow   wire length
    0.45 / 0.35 / 0.10                         14,437     11.4 m
    0.20 / 0.15 / 0.05                            393     10.3 m

    Metal2   52.29%    79
    Metal3   62.53%    27
    Metal4   40.29%   129
    Metal5   37.74%   119
    TopMetal1 27.67%   39
    Total    46.09%   393

Vertical routes across the middle pair of macro rows have only the west region, the east region, the spine and
TopMetal1 over the macros. With 0.45 on Metal2 and 0.10 on Metal4 and above, the router lost more of those tracks
than the traffic could spare. A lower placement density (0.40 in place of 0.60) spread the control logic over both
halves of the die and made the overflow worse (22,823), so the density stayed at 0.60.

The flow now uses 0.20, 0.15 and 0.05 (flow/global_route.tcl). Detailed routing will show whether Metal2 pin access
needs more.

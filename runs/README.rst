Runs
====

Each row is one run of the flow that decided something. Slack is mode full at the slow corner unless the row says
otherwise, as the flow's own report gives it; only a signoff run gives extracted figures. Area is standard-cell area
without fill.

================  =======  ======================  ======  ======  =======  ========  =======  ========
run               commit   stage reached           WNS ns  TNS ns  hold ns  overflow  DRC      area mm2
================  =======  ======================  ======  ======  =======  ========  =======  ========
placement-1       ac0862d  global placement        -1.01   -104    met      14,437    n/a      0.605
global-route-1    ac0862d  trial global route      n/a     n/a     n/a      393       n/a      0.605
clock-tree-1      ac0862d  clock tree, repaired    -0.713  -2.8    met      n/a       n/a      0.62
clock-tree-2      afd3609  clock tree, repaired    +0.011  0.0     -0.526   n/a       n/a      0.64
clock-tree-3      da1825e  clock tree, repaired    -0.208  -1.5    -0.017   n/a       n/a      0.64
global-route-2    da1825e  global route            n/a     n/a     n/a      4,178     n/a      0.64
density-45        2085ebe  global route            n/a     n/a     n/a      13,237    n/a      n/a
density-75        2085ebe  global route            n/a     n/a     n/a      4,912     n/a      n/a
global-route-4    9e45b30  global route            -0.037  n/a     +0.010   54        n/a      n/a
detailed-route-1  5fc39ac  detailed route, iter 2  +0.027  n/a     -0.208   29        98,208   n/a
signoff-1         5fc39ac  signoff, unfinished     -9.430  -4993   -0.819   29        98,208   n/a
screen-none       021e5ba  global route            +0.004  n/a     n/a      476       n/a      n/a
screen-70         021e5ba  global route            +0.025  n/a     n/a      170       n/a      n/a
screen-45         021e5ba  global route            +0.002  n/a     n/a      1,584     n/a      n/a
screen-35         021e5ba  global route            +0.013  n/a     n/a      4,144     n/a      n/a
detailed-route-2  285dc78  detailed route, iter 2  +0.020  n/a     +0.039   752       96,759   0.812
detailed-route-3  841217b  GDS, one ECO round      n/a     n/a     n/a      0         0        n/a
signoff-2         841217b  whole signoff run       -3.147  -410    +0.048   0         37,179   0.808
signoff-3         d421505  whole signoff run       -0.480  -7.75   +0.048   0         0        0.807
flow-99b407d      99b407d  partial signoff         -0.057  -0.617  +0.032   0         n/a      n/a
eco-1             c6ae370  ECO alone, partial      +0.074  0.0     +0.031   0         n/a      n/a
global-route-6    c6ae370  global route, trial     n/a     n/a     n/a      11        n/a      n/a
signoff-4         cf2c612  signoff run, PASS       +0.078  0.0     +0.031   0         0        0.807
release-1         93c436a  release run, PASS       +0.078  0.0     +0.031   0         0        0.807
signoff-5         84ae7e4  signoff run, FAIL       +0.007  0.0     +0.019   0         0        0.811
flow-04062bb      04062bb  partial signoff         -0.179  -0.360  n/a      0         n/a      n/a
signoff-6         9a22e9e  signoff run, PASS       +0.070  0.0     +0.057   0         0        0.809
release-2         9a22e9e  release run, PASS       +0.070  0.0     +0.057   0         0        0.809
kit-views-1       9a22e9e  signoff timing, 0.1.4   -0.049  -0.070  +0.035   n/a       n/a      0.809
flow-726ca56      726ca56  signoff timing, stopped -0.022  -0.052  +0.073   0         n/a      n/a
signoff-7         7f0649b  signoff run, FAIL       +0.266  0.0     +0.073   0         n/a      n/a
signoff-8         9bf0ee5  signoff run, PASS       +0.228  0.0     +0.036   0         0        0.823
release-3         9bf0ee5  release run, PASS       +0.228  0.0     +0.036   0         0        0.823
flow-043844b      043844b  GDS, flow only          +0.140  0.0     +0.054   0         n/a      n/a
signoff-9         0a9e4b7  signoff run, PASS       +0.271  0.0     +0.037   0         0        0.823
release-4         0a9e4b7  release run, PASS       +0.271  0.0     +0.037   0         0        0.823
================  =======  ======================  ======  ======  =======  ========  =======  ========

Records: placement-1.rst, global-route-1.rst, clock-tree-1.rst, clock-tree-2.rst, global-route-2.rst,
global-route-3.rst (density-45, density-75), global-route-4.rst, detailed-route-1.rst, signoff-1.rst (extracted slack from signoff, worst hold at typical), global-route-5.rst, detailed-route-2.rst, detailed-route-3.rst, signoff-2.rst, detailed-route-4.rst, signoff-3.rst, flow-99b407d.rst, eco-1.rst, global-route-6.rst, signoff-4.rst, release-1.rst, mutants-1.rst (the four surviving mutants), synthesis-units-1.rst (cells by unit, and at
RECON_COLUMNS = 8), core-out-phase-1.rst (clk_core_out's duty cycle and output stages), views-1.rst (the hand-off views read back, Liberty
against flat timing), eco-2.rst (the ECO's first round repeats in the flow and alone), signoff-5.rst,
flow-04062bb.rst, signoff-6.rst (release 1.0; layout-signoff-6.png), release-2.rst, views-2.rst (the views of release 1.0 read back,
Liberty against flat timing), kit-views-1.rst (release 1.0's layout read with the kit's Liberty 0.1.4),
flow-726ca56.rst (closure before routing: the correlation from the tree to signoff, and the routed repair's pin swaps),
signoff-7.rst (release 1.1 candidate: antenna and clock report failures; layout-signoff-7.png), signoff-8.rst (release 1.1;
layout-signoff-8.png), release-3.rst, views-3.rst (the views of release 1.1 read back: earliest output
times of the Liberty models against flat timing), switch-reset-1.rst (the clock switch with hold_req turned back and
the resets asserted at clock edges, before and after the mends, and the reset paths through the clear pins on the
tree stages of 043844b, af613ba and c9b9f5a and on the routed layout of flow-043844b, which has no port reset
branch), signoff-9.rst (release 1.2; layout-signoff-9.png), release-4.rst
(screen runs: the density screens by a hook on commit 021e5ba; slack is setup after the clock tree). For detailed-route-1 and detailed-route-2 the DRC
column gives the detailed router's own violation count after iteration 1; for detailed-route-3 the router's count at
the end of the route stage, and for signoff-2 to signoff-4 the markers of the kit's deck (M2.d, M3.d, M4.d, M2.b, M2.a).

# Crocus-DRE

Crocus-DRE is the RAID-6 degraded-read reconstruction engine of a flight-recorder array controller. It takes host read
descriptors, reads the surviving members of a stripe of up to eight, folds the returned data into P and Q syndromes over
GF(2^8) in eight two-port 512x32 SRAMs, and returns the lost sector in host order. It runs at 117.5 MHz from the main
oscillator and at 50 MHz from the hold-up oscillator behind a glitch-free clock switch, in IHP SG13G2, as one flat block
of about 40,000 placed cells.

![layout](runs/layout.png)

The routed layout of runs records detailed-route-4 and signoff-3 (flow of commit d421505), written by scripts/layout_picture.tcl
without fill: the eight SRAMs in two columns, Metal5 (red) running east-west in the corridors and margins, TopMetal1
(blue) north-south over the macros, the host-side units in the west region, the completion front in the east region,
fabric stage 1 under the north pins and stage 2 with the clock cells above the south pins.

The design is **not signed off**. The function (bench, coverage, mutants), the constraints (signoff's early run) and
the flow through placement pass in CI. The whole flow reaches GDS with a clean detailed route, and the last whole
signoff run (runs/signoff-3.rst, `make signoff` on the flow of commit d421505) passed 25 checks, with no DRC marker
from the kit's deck, a clean LVS, no antenna violation and every hold item met in all three modes at slow, typical
and fast. It missed setup in mode full at slow by 0.480 ns (74 endpoints), SRAM output capacitance on 6 pins and the
port buffers of 8 scan and test ports. The ECO now takes the slow corner's parasitics as signoff does and the ports
have buffers: the flow of commit 99b407d reads -0.057 ns of setup at slow and passes the port check in a partial
signoff run (runs/flow-99b407d.rst); it has had no whole run. Detailed routing had earlier not converged because the scan chains were stitched in the wrong order
(runs/detailed-route-3.rst). The block is flat, the only level, so signoff's own timing is the flat timing and no
separate script is needed for it.

RTL freeze: commit 8e40684. After it, an RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, 8e40684 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, 8e40684 |
| shortest switched-clock phase, RTL | at least 4.25 ns | 4.255 ns | bench switch, 8e40684 |
| shortest switched-clock phase, netlist with SDF | at least 4.25 ns | pass at slow, typical and fast (4.251 ns low at slow) | sim_switch on signoff-3's layout, d421505 |
| switch completion, from the select register | six clk_hold cycles (120 ns) | 81.3 ns | switch unit simulation, be88189 |
| switch completion, from hold_req | (see specification, Clock switch) | 132.9 ns | bench switch, 8e40684 |
| utilization at the floorplan | 52% | 52.0% (die 2304 x 1536 um) | floorplan check in CI, 5fc39ac |
| synthesized cells | at most 90,000 (1.5 x 60,000) | 42,261 | signoff size, 8e40684 |
| setup, mode full, slow, after the clock tree | no violation | +0.018 ns | detailed-route-3, 68cc6f1 |
| hold after the clock tree | no violation | met, 445 hold buffers (last endpoint within the 0.05 ns repair margin) | detailed-route-3, 68cc6f1 |
| setup / hold, extracted, mode full | no violation | -0.480 / +0.073 ns slow (TNS -7.75 ns), +1.878 / +0.065 typical, +2.633 / +0.050 fast | signoff-3, d421505 |
| setup / hold, modes hold and shift | no violation | hold: +0.836 / +0.073 ns slow, +1.998 / +0.065 typical, +2.637 / +0.050 fast; shift: +1.084 / +0.073, +2.155 / +0.065, +2.740 / +0.048 | signoff-3, d421505 |
| clock insertion delay | at most 2.7 ns | 2.220 ns (slow, extracted) | clock report on signoff-3's layout, d421505 |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.261 ns (slow, extracted) | clock report on signoff-3's layout, d421505 |
| skew over the fabric stages | at most 0.5 ns | 0.036 ns (slow, extracted) | clock report on signoff-3's layout, d421505 |
| port registers from the mean, every mode | within 0.5 ns | pass (87 of 87 items; signoff's worst 0.149 ns) | clock report and signoff-3, d421505 |
| global route overflow | none left for detailed routing | 0 (3.92 m of wire) | detailed-route-3, 68cc6f1 |
| detailed routing | no violation | 0 (signoff's router check: 0 violations, shorts and opens) | signoff-3, d421505 |
| placed cells, die, utilization | about 30,000 cells (estimate), at most 60,000 | 45,257 cells, 0.807 mm2 without fill; die 2304 x 1536 um, core 2283.84 x 1512.00 um; 58.3% of the core with the macros | signoff-3, d421505 |
| static IR drop per rail | at most 3% | 0.159% (1.91 mV VDD), 0.157% (1.89 mV VSS) at 140.2 mW | signoff-3, d421505 |
| LVS | clean | pass (the kit's SRAM as a black box) | signoff-3, d421505 |
| DRC | clean | 0 markers from the kit's deck (862 rules; density not checked) | signoff-3, d421505 |
| equivalence, RTL match, crossings, structure, size, grid, macros | pass | pass | signoff-1 |
| gate-level bench, 24 runs | pass | pass | signoff-1 |
| bench, coverage, mutants | pass | pass (lines 100%, branches 99.5%, mutants 96.7% and 85%) | signoff --only function |
| protocol and pipeline models | no violation | pass (484,688 and 1,834,393 states) | make model, 19f8de6 |

Figures from placement or from a clock tree without routing are estimates. The SRAM timing comes from the kit's
Liberty at each corner.

## Using it

The project needs these tools on the PATH: `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `rumur` (Debian package) runs
the models.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the Murphi models of the slot protocol and the read-modify-write pipeline (outside CI) |
| `make flow` | the whole flow to GDS; a stage is redone when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty by mode and corner, netlists, SPEF, SDC and the pin order in build/views |
| `make signoff` | the flow, the views, the whole signoff run and the project's own checks (scripts/own_checks.sh) |

`build/` may be a link to a scratch folder; nothing in it is committed.

## Layout of the repository

rtl/ holds one module per file, tb/ the self-checking bench, model/ the reference model, models/ the Murphi models,
flow/ the ORFS configuration, its Tcl hooks and the constraints by mode, scripts/ the project's own checks, signoff/ the
sign-off configuration and open items, doc/ the specification, interface, integration notes, model notes and design
review, and runs/ the run table and records.

## Open items

See signoff/pending and runs/README.rst. In short:

- Setup in mode full at slow: -0.480 ns on 74 endpoints in signoff-3, whose ECO repaired on nominal parasitics.
  With the ECO on scaled parasitics, the flow of commit 99b407d reads -0.057 ns on 20 endpoints (recon_tready's input
  path into u_out_buf) in a partial signoff run (slack, electrical, routing; runs/flow-99b407d.rst). No whole run yet.
- Electrical: port_buffers failed in signoff-3 on clk_scan, scan_in[0] and [1] and scan_out[1] to [5]; it passes on
  the flow of commit 99b407d.
- SRAM outputs (B_DOUT) drive up to 73.14 fF (signoff-3, 6 pins) and 83.93 fF (flow of 99b407d, 9 pins) at slow
  against their 64 fF limit; repair_design does not buffer macro outputs. A buffer beside each loaded output is the
  next step.
- The global router's layer derating (Metal2 0.20, Metal3 0.15, none above) and its comment in flow/global_route.tcl
  date from the mis-ordered chains; with 3.9 m of wire the kit's usual 0.65/0.50/0.15 may now route faster. Not tried.
- The density screens (flow/place_screens.tcl) were introduced against the routing problem that the chain order
  caused; whether they still help was not measured.
- The SRAM clock pins arrive 0.80 to 0.88 ns ahead of the register mean at slow against the 0.8 ns planned.
- clk_core_out's shortest low phase in the SDF simulation at slow is 4.166 ns; the 4.25 ns limit applies to the
  muxed clock (4.251 ns), so the forwarded clock's duty distortion is only reported.
- A switch completes within six clk_hold cycles of the select register changing (81.3 ns); counted from the hold_req
  edge, which first passes a two-stage synchronizer, the slowest measured was 132.9 ns. The specification states the
  count from the select register.
- The clock tree's insertion delay (2.220 ns at slow on signoff-3's layout, limit 2.7 ns) depends on where the tree
  builder's rounding puts buffers beside the macros.

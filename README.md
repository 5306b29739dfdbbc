# Crocus-DRE

Crocus-DRE is the RAID-6 degraded-read reconstruction engine of a flight-recorder array controller. It takes host read
descriptors, reads the surviving members of a stripe of up to eight, folds the returned data into P and Q syndromes over
GF(2^8) in eight two-port 512x32 SRAMs, and returns the lost sector in host order. It runs at 117.5 MHz from the main
oscillator and at 50 MHz from the hold-up oscillator behind a glitch-free clock switch, in IHP SG13G2, as one flat block
of about 40,000 placed cells.

![layout](runs/layout.png)

The routed layout of runs record detailed-route-4 (flow of commit d421505), written by scripts/layout_picture.tcl
without fill: the eight SRAMs in two columns, Metal5 (red) running east-west in the corridors and margins, TopMetal1
(blue) north-south over the macros, the host-side units in the west region, the completion front in the east region,
fabric stage 1 under the north pins and stage 2 with the clock cells above the south pins.

The design is **not signed off**. The function (bench, coverage, mutants), the constraints (signoff's early run) and
the flow through placement pass in CI. The whole flow now reaches GDS with a clean detailed route: global routing
leaves no overflow and the router ends at 0 violations (runs/detailed-route-3.rst). Detailed routing had not
converged before because the scan chains were stitched in the wrong order (each chain crossed its strip's full
height at every hop: 2.5 m of the 6.2 m of net bounding boxes); in band order the global route needs 3.9 m of wire
instead of 10.1 m. The first whole signoff run on a finished layout (runs/signoff-2.rst, flow of commit 841217b)
passed 22 checks, LVS, antenna and clocks among them, and missed setup in mode full at slow (-3.147 ns), a few slew
and capacitance pins, and Metal2 to Metal4 minimum area: the ECO stage had dropped the router's patches by extracting
in its own process and put buf_1 buffers on nets that were over the fanout limit only by antenna diodes. Both are
changed (runs/detailed-route-4.rst); the whole run on that layout is the next record. The block is flat, the only
level, so signoff's own timing is the flat timing and no separate script is needed for it.

RTL freeze: commit 8e40684. After it, an RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, 8e40684 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, 8e40684 |
| shortest switched-clock phase, RTL | at least 4.25 ns | 4.255 ns | bench switch, 8e40684 |
| shortest switched-clock phase, netlist with SDF | at least 4.25 ns | pass at slow, typical and fast (4.253 ns or more on the placement estimate) | sim_switch on the routed netlist of signoff-1 |
| switch completion, from the select register | six clk_hold cycles (120 ns) | 81.3 ns | switch unit simulation, be88189 |
| switch completion, from hold_req | (see specification, Clock switch) | 132.9 ns | bench switch, 8e40684 |
| utilization at the floorplan | 52% | 52.0% (die 2304 x 1536 um) | floorplan check in CI, 5fc39ac |
| synthesized cells | at most 90,000 (1.5 x 60,000) | 42,261 | signoff size, 8e40684 |
| setup, mode full, slow, after the clock tree | no violation | +0.018 ns | detailed-route-3, 68cc6f1 |
| hold after the clock tree | no violation | met, 445 hold buffers (last endpoint within the 0.05 ns repair margin) | detailed-route-3, 68cc6f1 |
| setup / hold, extracted, mode full | no violation | -3.147 / +0.080 ns slow, +1.675 / +0.064 typical, +2.633 / +0.050 fast; modes hold and shift met, worst hold +0.048 ns (shift, fast) | signoff-2, 841217b |
| clock insertion delay | at most 2.7 ns | 2.577 ns (slow, placement estimate); not yet measured on a final layout by the project's clock report | clock report on detailed-route-1's tree |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.428 ns (slow, placement estimate) | clock report on detailed-route-1's tree |
| skew over the fabric stages | at most 0.5 ns | 0.044 ns | clock report on detailed-route-1's tree |
| port registers from the mean, every mode | within 0.5 ns | pass (87 of 87 items) | clock report on detailed-route-1's tree |
| global route overflow | none left for detailed routing | 0 (3.92 m of wire) | detailed-route-3, 68cc6f1 |
| detailed routing | no violation | 0 at the end of the route stage; signoff's router check found 9,336 Metal2 min-area markers where the ECO's extraction had dropped the patches | detailed-route-3 and signoff-2, 841217b |
| placed cells, die, utilization | about 30,000 cells (estimate), at most 60,000 | 0.808 mm2 of cells without fill; die 2304 x 1536 um, core 2283.84 x 1512.00 um; 58% of the core with the macros | signoff-2, 841217b |
| static IR drop per rail | at most 3% | 0.159% (1.91 mV VDD), 0.157% (1.88 mV VSS) at 140.2 mW | signoff-2, 841217b |
| LVS | clean | pass (the kit's SRAM as a black box) | signoff-2, 841217b |
| DRC | clean | 37,179 markers: M2.d 33,572, M3.d 2,802, M4.d 793 (minimum area), M2.b 8, M2.a 4 | signoff-2, 841217b |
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

- Setup in mode full at slow (-3.147 ns, 768 endpoints), 10 slew and 11 capacitance pins, and minimum-area markers on
  Metal2 to Metal4 on the layout of signoff-2. The ECO stage now keeps the router's patches and leaves diode-only
  fanout nets to repair_timing; on OpenROAD's own extraction its result is +0.061 ns setup and +0.050 ns hold
  (runs/detailed-route-4.rst). A whole signoff run on that layout is the next record.
- Two SRAM outputs (B_DOUT) drive slightly more than their 64 fF limit; repair_design does not buffer macro outputs.
- The project's own checks (scan shift, four-state, core reset, clock switch with SDF, clock report, floorplan) have
  not yet run on a final netlist of the routed flow.
- The global router's layer derating (Metal2 0.20, Metal3 0.15, none above) and its comment in flow/global_route.tcl
  date from the mis-ordered chains; with 3.9 m of wire the kit's usual 0.65/0.50/0.15 may now route faster. Not tried.
- The density screens (flow/place_screens.tcl) were introduced against the routing problem that the chain order
  caused; whether they still help was not measured.
- The SRAM clock pins arrive about 1.0 ns ahead of the register mean against the 0.8 ns planned.
- A switch completes within six clk_hold cycles of the select register changing (81.3 ns); counted from the hold_req
  edge, which first passes a two-stage synchronizer, the slowest measured was 132.9 ns. The specification states the
  count from the select register.
- The clock tree's insertion delay has about 0.1 ns of margin and depends on where the tree builder's rounding puts
  buffers beside the macros.

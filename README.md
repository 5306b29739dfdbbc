# Crocus-DRE

Crocus-DRE is the RAID-6 degraded-read reconstruction engine of a flight-recorder array controller. It takes host read
descriptors, reads the surviving members of a stripe of up to eight, folds the returned data into P and Q syndromes over
GF(2^8) in eight two-port 512x32 SRAMs, and returns the lost sector in host order. It runs at 117.5 MHz from the main
oscillator and at 50 MHz from the hold-up oscillator behind a glitch-free clock switch, in IHP SG13G2, as one flat block
of about 40,000 placed cells.

![layout](runs/layout.png)

Placement with the clock tree built (run clock-tree-3, commit da1825e), written by scripts/layout_picture.tcl: the
eight SRAMs in two columns with the slices in the two corridors, the host-side units in the west region, the completion
front in the east region, fabric stage 1 under the north pins, and stage 2 with the clock cells above the south pins.

The design is **not signed off**. The function (bench, coverage, mutants), the constraints (signoff's early run) and
the flow through placement pass in CI. The flow has reached global routing with the clock tree built; detailed routing,
the GDS and the whole signoff run in every mode have not been run yet, and are listed as open below.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, afd3609 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, afd3609 |
| shortest switched-clock phase, RTL | at least 4.25 ns | 4.255 ns | bench switch, afd3609 |
| shortest switched-clock phase, netlist with SDF (placement estimate) | at least 4.25 ns | 4.239 ns slow, 4.244 typ, 4.247 fast | sim_switch on the placed netlist, 02c5ed5 |
| switch completion, from the select register | six clk_hold cycles (120 ns) | 81.3 ns | switch unit simulation, be88189 |
| switch completion, from hold_req | (see specification, Clock switch) | 132.9 ns | bench switch, afd3609 |
| utilization at the floorplan | 52% | 52.0% (die 2304 x 1536 um) | floorplan check, da1825e |
| synthesized cells | at most 90,000 (1.5 x 60,000) | 42,269 | flow synthesis, afd3609 |
| setup, mode full, slow, after the clock tree | no violation | -0.208 ns (20 endpoints) | clock-tree-3, da1825e |
| clock insertion delay | at most 2.7 ns | 2.86 ns (slow, placement estimate) | clock-tree-3, da1825e |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.86 ns (slow, placement estimate) | clock report on clock-tree-1's tree |
| skew over the fabric stages | at most 0.5 ns | 0.034 ns | clock report on clock-tree-1's tree |
| global route overflow | none left for detailed routing | 4,178 | global-route-2, da1825e |
| static IR drop per rail | at most 3% | not measured yet | |
| DRC, LVS | clean | not run yet | |
| bench, coverage, mutants | pass | pass | signoff --only function, afd3609 |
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

- Detailed routing, the GDS, the hand-off views and the whole signoff run in every mode have not been run. The block is
  flat, the only level, so signoff's own timing is the flat timing and no separate script is needed for it.
- Insertion delay (2.86 ns) and skew over core and clk_cfg registers (0.86 ns) miss their limits at the slow corner on
  placement estimates, after three attempts recorded in runs/clock-tree-2.rst.
- The switch output's shortest high phase with SDF from placement is 4.239 ns at the slow corner, 11 ps under the limit.
- A switch completes within six clk_hold cycles of the select register changing (81.3 ns); counted from the hold_req
  edge, which first passes a two-stage synchronizer, the slowest measured was 132.9 ns. The specification states the
  count from the select register.
- No ECO stage has been needed or written yet, and the RTL is not declared frozen.

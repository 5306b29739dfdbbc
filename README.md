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
the flow through placement pass in CI. The whole flow reaches detailed routing, which did not converge: after two
iterations the router still had about 98,000 violations, mostly Metal2 shorts in the cell-dense west region
(runs/detailed-route-1.rst). No clean GDS exists yet, so the whole signoff run in every mode has not passed; what it
gave on the unfinished layout, if it ran, is in runs/. The block is flat, the only level, so signoff's own timing is
the flat timing and no separate script is needed for it.

RTL freeze: commit 8e40684. After it, an RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, 8e40684 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, 8e40684 |
| shortest switched-clock phase, RTL | at least 4.25 ns | 4.255 ns | bench switch, 8e40684 |
| shortest switched-clock phase, netlist with SDF (placement estimate) | at least 4.25 ns | 4.253 ns slow, 4.253 typ, 4.254 fast | sim_switch on the placed netlist with the resized output stage |
| switch completion, from the select register | six clk_hold cycles (120 ns) | 81.3 ns | switch unit simulation, be88189 |
| switch completion, from hold_req | (see specification, Clock switch) | 132.9 ns | bench switch, 8e40684 |
| utilization at the floorplan | 52% | 52.0% (die 2304 x 1536 um) | floorplan check in CI, 5fc39ac |
| synthesized cells | at most 90,000 (1.5 x 60,000) | 42,261 | signoff size, 8e40684 |
| setup, mode full, slow, after the clock tree | no violation | +0.027 ns | detailed-route-1, 5fc39ac |
| hold after the clock tree | no violation | -0.208 ns (one synchronizer pair, fast) | detailed-route-1, 5fc39ac |
| clock insertion delay | at most 2.7 ns | 2.577 ns (slow, placement estimate) | clock report on detailed-route-1's tree |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.428 ns (slow, placement estimate) | clock report on detailed-route-1's tree |
| skew over the fabric stages | at most 0.5 ns | 0.044 ns | clock report on detailed-route-1's tree |
| port registers from the mean, every mode | within 0.5 ns | pass (87 of 87 items) | clock report on detailed-route-1's tree |
| global route overflow | none left for detailed routing | 29 | detailed-route-1, 5fc39ac |
| detailed routing | no violation | about 98,000 after two iterations | detailed-route-1, 5fc39ac |
| static IR drop per rail | at most 3% | not measured on a routed layout | |
| DRC, LVS | clean | not run on a clean layout | |
| equivalence, RTL match, crossings, structure, size | pass | pass | signoff on the clock-tree database, 8e40684 |
| gate-level bench, 24 runs | pass | pass | signoff gatesim on the clock-tree database of global-route-4 |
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

- Detailed routing does not converge on the current placement (about 98,000 violations after two iterations), so the
  GDS, the hand-off views and a whole signoff run on a clean layout are missing. A placement with one site of padding
  per cell is the next attempt; the floorplan's middle pair of macro rows, back to back across the block, remains the
  main cause of the crowding around it.
- The SRAM clock pins arrive about 1.0 ns ahead of the register mean against the 0.8 ns planned.
- A switch completes within six clk_hold cycles of the select register changing (81.3 ns); counted from the hold_req
  edge, which first passes a two-stage synchronizer, the slowest measured was 132.9 ns. The specification states the
  count from the select register.
- The clock tree's insertion delay has about 0.1 ns of margin and depends on where the tree builder's rounding puts
  buffers beside the macros; a floorplan change must be measured again.

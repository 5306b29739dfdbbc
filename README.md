# Crocus-DRE

Crocus-DRE is the RAID-6 degraded-read reconstruction engine of a flight-recorder array controller. It takes host read
descriptors, reads the surviving members of a stripe of up to eight, folds the returned data into P and Q syndromes over
GF(2^8) in eight two-port 512x32 SRAMs, and returns the lost sector in host order. It runs at 117.5 MHz from the main
oscillator and at 50 MHz from the hold-up oscillator behind a glitch-free clock switch, in IHP SG13G2, as one flat block
of about 40,000 placed cells.

![layout](runs/layout.png)

The routed layout of runs record signoff-4 (flow of commit c6ae370), written by scripts/layout_picture.tcl without
fill: the eight SRAMs in two columns, Metal5 (red) running east-west in the corridors and margins, TopMetal1 (blue)
north-south over the macros, the host-side units in the west region, the completion front in the east region, fabric
stage 1 under the north pins and stage 2 with the clock cells above the south pins.

The design is **signed off**: the whole signoff run of runs record signoff-4 (`make signoff SIGNOFF_ARGS=--record`,
8 threads, on the content of commit cf2c612) ended SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable, and the project's own checks all passed. In all three modes (full, hold, shift)
at slow, typical and fast, setup and hold are met (worst setup +0.078 ns, mode full at slow; worst hold +0.031 ns
at fast); the kit's DRC deck gives no marker, LVS is clean, no antenna or electrical limit is broken. The block is
flat, the only level, so signoff's own timing is the flat timing and no separate script is needed for it.

`signoff run --release` on the same build (runs record release-1) ended SIGNOFF PASS too, with 30 checks passed and
the record compared against runs/signoff.csv; it leaves out the kit's extra DRC rules for a block of this size, and
neither run checks density.

RTL freeze: commit 8e40684. After it, an RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, 8e40684 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, 8e40684 |
| shortest switched-clock phase, RTL | at least 4.25 ns | 4.255 ns | bench switch, 8e40684 |
| shortest switched-clock phase, netlist with SDF | at least 4.25 ns | pass at slow, typical and fast (4.251 ns low at slow) | sim_switch on signoff-4's layout, cf2c612 |
| switch completion, from the select register | six clk_hold cycles (120 ns) | 81.3 ns | switch unit simulation, be88189 |
| switch completion, from hold_req | (see specification, Clock switch) | 132.9 ns | bench switch, 8e40684 |
| utilization at the floorplan | 52% | 52.0% (die 2304 x 1536 um) | floorplan check in CI, 5fc39ac |
| synthesized cells | at most 90,000 (1.5 x 60,000) | 42,261 | signoff size, 8e40684 |
| setup, mode full, slow, after the clock tree | no violation | +0.018 ns | detailed-route-3, 68cc6f1 |
| hold after the clock tree | no violation | met, 445 hold buffers (last endpoint within the 0.05 ns repair margin) | detailed-route-3, 68cc6f1 |
| setup / hold, extracted, mode full | no violation | +0.078 / +0.057 ns slow, +1.774 / +0.052 typical, +2.507 / +0.031 fast; TNS 0 | signoff-4, cf2c612 |
| setup / hold, modes hold and shift | no violation | hold: +0.443 / +0.057 ns slow, +1.775 / +0.052 typical, +2.509 / +0.031 fast; shift: +0.560 / +0.057, +1.850 / +0.052, +2.557 / +0.052 | signoff-4, cf2c612 |
| clock insertion delay | at most 2.7 ns | 2.211 ns (slow, extracted) | clock report on signoff-4's layout, cf2c612 |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.302 ns (slow, extracted) | clock report on signoff-4's layout, cf2c612 |
| skew over the fabric stages | at most 0.5 ns | 0.023 ns (slow, extracted) | clock report on signoff-4's layout, cf2c612 |
| port registers from the mean, every mode | within 0.5 ns | pass (87 of 87 items; signoff's worst 0.211 ns) | clock report and signoff-4, cf2c612 |
| global route overflow | none left for detailed routing | 0 (3.92 m of wire) | flow of signoff-4, c6ae370 |
| detailed routing | no violation | 0 (signoff's router check: 0 violations, shorts and opens) | signoff-4, cf2c612 |
| placed cells, die, utilization | about 30,000 cells (estimate), at most 60,000 | 45,222 cells, 0.807 mm2 without fill; die 2304 x 1536 um, core 2283.84 x 1512.00 um; 58.3% of the core with the macros | signoff-4, cf2c612 |
| static IR drop per rail | at most 3% | 0.166% (1.99 mV VSS), 0.158% (1.89 mV VDD) at 140.4 mW | signoff-4, cf2c612 |
| LVS | clean | pass (the kit's SRAM as a black box) | signoff-4, cf2c612 |
| DRC | clean | 0 markers from the kit's deck (862 rules; density not checked) | signoff-4, cf2c612 |
| slew, capacitance, fanout | Liberty limits | met; SRAM outputs at most 47.07 fF of 64 fF, slew 0.581 of 0.595 ns at slow | signoff-4, cf2c612 |
| equivalence, RTL match, crossings, structure, size, grid, macros | pass | pass | signoff-4, cf2c612 |
| gate-level bench, 24 runs | pass | pass | signoff-4, cf2c612 |
| bench, coverage, mutants | pass | pass (lines 100%, branches 99.5%, mutants 96.7% and 85%) | signoff-4, cf2c612 |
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
| `make signoff` | the flow, the views, the whole signoff run and the project's own checks (scripts/own_checks.sh); about three hours at 8 threads from a clean checkout (runs/signoff-4.rst) |

`build/` may be a link to a scratch folder; nothing in it is committed.

## Layout of the repository

rtl/ holds one module per file, tb/ the self-checking bench, model/ the reference model, models/ the Murphi models,
flow/ the ORFS configuration, its Tcl hooks and the constraints by mode, scripts/ the project's own checks, signoff/ the
sign-off configuration and open items, doc/ the specification, interface, integration notes, model notes and design
review, and runs/ the run table and records.

## Open items

See runs/README.rst; signoff/pending is empty. Noticed and left as they are:

- The ECO stage (flow/eco.tcl) does not repeat exactly between a run inside the flow and a run from its written
  router database: after its first round the flow of signoff-4 read -0.077 ns of setup and the separate run of
  runs/eco-1.rst -0.010 ns; both ended met after the second round (+0.078 and +0.074 ns).
- u_cpl_in.op_use_w2 drives 277 fF against its 300 fF limit at slow and is kept from repair (dont_touch).
- Hold margin is thin at fast: +0.031 ns in modes full and hold (repair margin 0.05 ns in the flow).
- Four mutants survive signoff's draw (runs/mutants-1.rst): a side-by-side simulation on all twelve bench runs
  shows no output difference for any of them, with the reasoning per survivor; no test was added.
- The SRAM clock pins arrive 0.78 to 0.88 ns ahead of the register mean at slow against the 0.8 ns planned.
- clk_core_out's shortest low phase in the SDF simulation at slow is 4.166 ns; the 4.25 ns limit applies to the
  muxed clock (4.251 ns), so the forwarded clock's duty distortion is only reported.
- A switch completes within six clk_hold cycles of the select register changing (81.3 ns); counted from the hold_req
  edge, which first passes a two-stage synchronizer, the slowest measured was 132.9 ns. The specification states the
  count from the select register.
- The global router's layer adjustments (Metal2 0.20, Metal3 0.15, none above) stand: the kit's usual 0.65/0.50/0.15
  routed 10% longer with overflow left (runs/global-route-6.rst). Whether the density screens
  (flow/place_screens.tcl) still help was not measured.
- The kit's DRC deck takes about 104 minutes on this layout, most of a whole signoff run; density is not checked.

# Crocus-DRE

Crocus-DRE is the RAID-6 degraded-read reconstruction engine of a flight-recorder array controller. It takes host read
descriptors, reads the surviving members of a stripe of up to eight, folds the returned data into P and Q syndromes over
GF(2^8) in eight two-port 512x32 SRAMs, and returns the lost sector in host order. It runs at 117.5 MHz from the main
oscillator and at 50 MHz from the hold-up oscillator behind a glitch-free clock switch, in IHP SG13G2, as one flat block
of about 45,000 placed cells on a die of 2304 x 1536 um.

![floorplan](runs/floorplan.png)

The placed database of the flow of commit 84ae7e4 (runs record signoff-5), drawn by scripts/floorplan_picture.tcl:
the eight SRAMs (dark green) in two columns of four, the two east-west corridors between their rows with the bank
slices (green), the host-side units in the west region (magenta: register block, event counters,
descriptor input and sequencer; cyan: readout and output buffer), the completion front in the east region (yellow),
and the fabric stages (red) at the north and south ends of the spine between the macro columns. West pins face the
host DMA, east pins the drive-port switch, the fabric bus enters north and leaves south. Only registers keep their
unit's name in the flat netlist, so the logic between them is grey.

## Status

**Not signed off at this commit.** The last SIGNOFF PASS is runs record signoff-4 (layout of commit c6ae370), with the
clock switch of the RTL freeze. The clock switch was since changed to meet six clk_hold cycles from hold_req (commits
868b039 and dbf4733), and the whole signoff run of that design, runs record signoff-5 (`make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 84ae7e4), ended **SIGNOFF FAIL on one check, electrical: a clock buffer of the switch drives 10 pins against the fanout limit of 8; 27
checks passed, among them slack, DRC and LVS, and every own check but the four-state one passed**. The flow changes after it
(commit 04062bb: the switch's synchronizer clocks split onto two buffers) have not been through a whole signoff run;
the flow of that commit meets the fanout but misses setup by 0.179 ns (runs record flow-04062bb). Release 1.0 is not
declared.

RTL freeze: commit 8e40684. Changes after it, each for a finding named in its commit: 868b039 (the clock switch counts
from hold_req; design review row 14) and dbf4733 (a short second core reset; design review row 15).

## Targets and results

Measured figures come from the whole signoff run of runs record signoff-5 (commit 84ae7e4) unless the row names
another run. Slack is extracted, per mode and corner; figures from placement or a clock tree alone are not used here.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, signoff-5, 84ae7e4 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, signoff-5, 84ae7e4 |
| switch completion from the edge of hold_req, bench under the sustained workload | at most 120 ns (six clk_hold cycles) | 80.0 ns | bench switch, signoff-5, 84ae7e4 |
| switch completion from hold_req, netlist with SDF | at most 120 ns | 80.8 / 80.7 / 79.3 ns to clk_hold, 74.8 / 74.7 / 72.0 ns to clk_full (slow / typical / fast); RTL 80.6 and 75.1 ns | switch netlist simulation, signoff-5, 84ae7e4 |
| return to clk_hold after a core reset, RTL | 100 to 140 ns from the release | 105.8 ns (shortest) | bench switch, signoff-5, 84ae7e4 |
| shortest switched-clock phase | at least 4.25 ns | 4.255 ns RTL; 4.251 / 4.252 / 4.254 ns with SDF (slow / typical / fast) | bench switch and switch netlist simulation, signoff-5, 84ae7e4 |
| clk_core_out shortest high / low phase | reported | 4.308 / 4.202 ns slow, 4.296 / 4.214 typical, 4.285 / 4.225 fast | switch netlist simulation, signoff-5, 84ae7e4 |
| die outline | at most 3,539,000 um2, 3:2 | 2304 x 1536 um (3,538,944 um2); core 2283.84 x 1512.00 um | signoff-5, 84ae7e4 |
| utilization at the floorplan | 52% | 52.0% | floorplan check, signoff-5, 84ae7e4 |
| synthesized cells | about 42,300 (corrected plan) | 41,711, 6,733 registers | signoff size, signoff-5, 84ae7e4 |
| placed cells | about 45,000 (corrected plan), at most 60,000 | 44,990; 0.811 mm2 of cells, 58.4% of the core with the macros | signoff-5, 84ae7e4 |
| setup / hold, mode full | no violation | +0.007 / +0.149 ns slow, +2.052 / +0.070 typical, +2.671 / +0.019 fast; TNS 0 | signoff-5, 84ae7e4 |
| setup / hold, modes hold and shift | no violation | hold: +0.905 / +0.149, +2.035 / +0.070, +2.661 / +0.019; shift: +1.073 / +0.158, +2.141 / +0.108, +2.729 / +0.070 | signoff-5, 84ae7e4 |
| clock insertion delay | at most 2.7 ns | 2.240 ns (clk_core, slow) | clock report, signoff-5, 84ae7e4 |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.220 ns (slow) | clock report, signoff-5, 84ae7e4 |
| skew over the fabric stages | at most 0.5 ns | 0.049 ns (slow) | clock report, signoff-5, 84ae7e4 |
| SRAM clock advance | about 0.8 ns | 0.771 to 0.875 ns ahead of the register mean (slow) | clock report, signoff-5, 84ae7e4 |
| slew, capacitance, fanout | Liberty limits | **fails**: fanout 10 of 8 on clk_hold_sync_buffer/X; slew and capacitance met | signoff-5, 84ae7e4 |
| static IR drop per rail | at most 3% | 0.165% (1.99 mV) at 140.8 mW | signoff-5, 84ae7e4 |
| DRC | clean | 0 markers (the kit's deck; SRAM as a black box; density not checked) | signoff-5, 84ae7e4 |
| LVS | clean | pass (the kit's SRAM as a black box) | signoff-5, 84ae7e4 |
| equivalence, RTL match, crossings, structure, grid, macros, antenna, routing | pass | pass | signoff-5, 84ae7e4 |
| bench, gate-level bench, coverage, mutants | pass | pass: 18 and 24 runs, lines 100%, branches 99.5%, mutants 96.7% and 85% | signoff-5, 84ae7e4 |
| hand-off views read back | pass | 79 passed, 0 failed | scripts/check_views.sh in signoff-5, 84ae7e4 |
| own checks (four-state, core resets, scan shift, switch, clocks, floorplan) | pass | **four-state fails** (scan_out[2] unknown after the resets); the others pass | scripts/own_checks.sh, signoff-5, 84ae7e4 |
| protocol, pipeline and clock switch models | no violation | pass (484,688, 1,834,393 and 16,225,159 states) | make model, dbf4733 |

## Using it

The project needs these tools on the PATH: `signoff` (the sign-off command, which decides sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `rumur`
(Debian package) runs the models.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutant checks, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make model` | the Murphi models of the slot protocol, the read-modify-write pipeline and the clock switch (outside CI) |
| `make flow` | the whole flow to GDS; a stage is redone when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty by mode and corner, netlists, SPEF, SDC by mode and corner and the pin order in build/views, then each view read back (scripts/check_views.sh) |
| `make signoff` | the flow, the views, the whole signoff run and the project's own checks (scripts/own_checks.sh); about three hours at 8 threads from a clean checkout, most of it the kit's DRC deck |

`build/` may be a link to a scratch folder; nothing in it is committed.

## Layout of the repository

rtl/ holds one module per file, tb/ the self-checking bench, tests/ the unit benches and their cases, model/ the
reference model, models/ the Murphi models, flow/ the ORFS configuration, its Tcl hooks and the constraints by mode,
scripts/ the project's own checks and view writers, signoff/ the sign-off configuration and open items, doc/ the
specification, interface, integration notes, model notes and design review, and runs/ the run table and records.

## Open items

signoff/pending is empty. Open, each with its run:

- Fanout of the clock switch's synchronizer clock buffer (signoff-5): fixed in the flow of commit 04062bb, whose
  layout meets it (runs/flow-04062bb.rst); no whole signoff run of that commit yet.
- Setup on two families of paths from u_cpl_in.head_member across the macro field: +0.078 ns in signoff-4, +0.007 ns
  in signoff-5, -0.179 ns in the flow of 04062bb. One starts the readout: slot_completing[head_slot], decoded from
  the head member in the completion front, lets the readout start a cycle early and loads ro_a and ro_b (signoff-5's
  worst path). Dropping that early start would cut it at the cost of the eighth drain cycle (7 of at most 8 now).
  The other is the ingest read address: {head_slot, t_beat}, with t_beat chosen among the member beat counters by
  the head member, into every slice's r_addr (the worst path of 04062bb); it lies in the read-modify-write turn and
  needs a deeper change. Neither was made. The ECO's repair judged the 04062bb path at +0.052 ns on its estimated
  wires before the reroute that read -0.179 ns.
- The flow and signoff time with the ORFS platform's copy of the standard-cell Liberty (revision 0.1.3); the kit's
  own (0.1.4) reads signoff-5's layout at -0.125 ns of setup at slow and +0.019 ns of hold at fast on the same
  database and parasitics. Moving the flow and signoff's corners to the kit's views together is open.
- One SRAM data input breaks its slew limit in the flow of 04062bb (0.655 of 0.595 ns at slow).
- Four-state reset simulation: scan_out[2] is unknown after the resets, since scan chain 2 ends on a register that
  loads the SRAM's read data every cycle. A stitching rule that ends each chain on a register whose data depends
  only on reset registers and ports was tried: four of eight chains had no such register. Gating scan_out with
  test_mode is the likely fix; it has not been made.
- The ECO's first round repeats in the flow and alone (runs/eco-2.rst); rounds 2 and 3 were not compared.
- Hold at fast is +0.019 ns in signoff-5 (repair margin 0.08 ns): the ECO's round of hold repair alone added no cell
  at 0.060 ns.
- clk_core_out's low phase is 4.202 ns at slow; no output stage was found that keeps both phases at 4.25 ns at all
  three corners (runs/core-out-phase-1.rst). The 4.25 ns limit applies to the switched clock, which meets it.
- Four mutants survive signoff's draw (runs/mutants-1.rst), judged unobservable; no test was added.
- A switch to clk_hold asked by hold_req within eight clk_hold cycles after a core reset is counted from the release,
  with ten clk_hold cycles (design review row 16).
- Neither signoff run checks density; the kit's DRC deck takes about 88 minutes, most of a whole run.
- Release 1.0 is not declared: it needs a whole signoff run that passes, then signoff run --release on it.

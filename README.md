# Crocus-DRE

Crocus-DRE is the RAID-6 degraded-read reconstruction engine of a flight-recorder array controller. It takes host read
descriptors, reads the surviving members of a stripe of up to eight, folds the returned data into P and Q syndromes over
GF(2^8) in eight two-port 512x32 SRAMs, and returns the lost sector in host order. It runs at 117.5 MHz from the main
oscillator and at 50 MHz from the hold-up oscillator behind a glitch-free clock switch, in IHP SG13G2, as one flat block
of about 45,000 placed cells on a die of 2304 x 1536 um.

![floorplan](runs/floorplan.png)

The placed database of release 1.0 (commit 9a22e9e, runs record signoff-6), drawn by scripts/floorplan_picture.tcl:
the eight SRAMs (dark green) in two columns of four, the two east-west corridors between their rows with the bank
slices (green), the host-side units in the west region (magenta: register block, event counters,
descriptor input and sequencer; cyan: readout and output buffer), the completion front in the east region (yellow),
and the fabric stages (red) at the north and south ends of the spine between the macro columns. West pins face the
host DMA, east pins the drive-port switch, the fabric bus enters north and leaves south. Only registers keep their
unit's name in the flat netlist, so the logic between them is grey.

## Status

**Release 1.0, signed off: commit 9a22e9e.** `make signoff SIGNOFF_ARGS=--record` from a clean clone ended **SIGNOFF
PASS** (28 passed; lock, frozen, rebuilt, levels, faults and record not applicable) with every own check passing and
signoff/pending empty (runs record signoff-6; the clone was made at 56d4b19 and moved to 9a22e9e, which changes only
the floorplan check's scan chain tracer, before the views and checks ran), and `signoff run signoff/crocus_dre.toml --release` on that build ended
**SIGNOFF PASS** (29 passed, record 24 of 24 against runs/signoff.csv; runs record release-2). The hand-off views read
back with 79 passed, 0 failed (runs record views-2).

**Release 1.1, not yet signed off.** Later commits move every reader of standard-cell timing to the kit's Liberty
(revision 0.1.4; release 1.0's layout reads -0.049 ns of setup at slow with it, runs record kit-views-1), close
timing before routing on estimates scaled to signoff's slow extraction, build the SRAM clock branch and a leaf for
each synchronizer in the tree stage instead of patching clock nets after routing, keep the completion front's own
read-address register, and state the switch after a core reset as a limitation. `make signoff` from a clean clone of
7f0649b (runs record signoff-7) met setup and hold in every mode and corner (+0.266 ns setup at slow, the routed
repair recovering 0.29 ns instead of 1.19 ns) and passed DRC and LVS, but ended SIGNOFF FAIL on one antenna net
(27 passed), and the own clock report failed on core skew (0.961 ns) and SRAM advance (0.63 ns at slow). The antenna fix (51879bb) and the synchronizer
leaves' delay cells were checked on that layout and through the tree stage only; the SRAM advance still reads 0.14
ns lower routed than on the tree's estimates. A release needs a whole clean run of the current commit.

RTL freeze: commit 8e40684. Changes after it, each for a finding named in its commit: 868b039 (the clock switch counts
from hold_req; design review row 14), dbf4733 (a short second core reset; design review row 15) and 558f578 (the
completion head's slot and member held decoded, for setup across the macro field; design review row 17).

## Targets and results

Measured figures come from the whole signoff run of runs record signoff-6 (commit 9a22e9e) unless the row names
another run. Slack is extracted, per mode and corner; figures from placement or a clock tree alone are not used here.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, signoff-6, 9a22e9e |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, signoff-6, 9a22e9e |
| switch completion from the edge of hold_req, bench under the sustained workload | at most 120 ns (six clk_hold cycles) | 80.0 ns | bench switch, signoff-6, 9a22e9e |
| switch completion from hold_req, netlist with SDF | at most 120 ns | 80.8 / 80.7 / 79.3 ns to clk_hold, 74.8 / 74.7 / 72.0 ns to clk_full (slow / typical / fast); without delays 80.0 and 73.6 ns | switch netlist simulation, signoff-6, 9a22e9e |
| return to clk_hold after a core reset, RTL | 100 to 140 ns from the release | 105.8 ns (shortest) | bench switch, signoff-6, 9a22e9e |
| shortest switched-clock phase | at least 4.25 ns | 4.255 ns RTL; 4.250 / 4.252 / 4.253 ns with SDF (slow / typical / fast) | bench switch and switch netlist simulation, signoff-6, 9a22e9e |
| clk_core_out shortest high / low phase | reported | 4.313 / 4.197 ns slow, 4.297 / 4.213 typical, 4.285 / 4.225 fast | switch netlist simulation, signoff-6, 9a22e9e |
| die outline | at most 3,539,000 um2, 3:2 | 2304 x 1536 um (3,538,944 um2); core 2283.84 x 1512.00 um | signoff-6, 9a22e9e |
| utilization at the floorplan | 52% | 52% (floorplan stage), within the floorplan check's 2 points | floorplan check, signoff-6, 9a22e9e |
| synthesized cells | about 42,300 (corrected plan) | 41,956, 6,754 registers | signoff size, signoff-6, 9a22e9e |
| placed cells | about 45,000 (corrected plan), at most 60,000 | 45,169; 0.809 mm2 of cells, 58.3% of the core with the macros | signoff-6, 9a22e9e |
| setup / hold, mode full | no violation | +0.070 / +0.215 ns slow, +1.976 / +0.112 typical, +2.641 / +0.057 fast; TNS 0 | signoff-6, 9a22e9e |
| setup / hold, modes hold and shift | no violation | hold: +0.719 / +0.215, +1.948 / +0.112, +2.625 / +0.057; shift: +0.909 / +0.215, +2.068 / +0.134, +2.701 / +0.061 | signoff-6, 9a22e9e |
| clock insertion delay | at most 2.7 ns | 2.389 ns (clk_core, slow) | clock report, signoff-6, 9a22e9e |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.395 ns (slow) | clock report, signoff-6, 9a22e9e |
| skew over the fabric stages | at most 0.5 ns | 0.051 ns (slow) | clock report, signoff-6, 9a22e9e |
| SRAM clock advance | about 0.8 ns | 0.783 to 0.870 ns ahead of the register mean (slow) | clock report, signoff-6, 9a22e9e |
| slew, capacitance, fanout | Liberty limits | met (28 of 28 items) | signoff-6, 9a22e9e |
| static IR drop per rail | at most 3% | 0.188% (2.26 mV, VSS), 0.160% (VDD) at 140.4 mW | signoff-6, 9a22e9e |
| DRC | clean | 0 markers (the kit's deck, 862 rules; SRAM as a black box; density not checked) | signoff-6, 9a22e9e |
| LVS | clean | pass (the kit's SRAM as a black box) | signoff-6, 9a22e9e |
| equivalence, RTL match, crossings, structure, grid, macros, antenna, routing | pass | pass | signoff-6, 9a22e9e |
| bench, gate-level bench, coverage, mutants | pass | pass: 18 and 24 runs, lines 100%, branches 99.5%, mutants 96.7% and 85% | signoff-6, 9a22e9e |
| hand-off views read back | pass | 79 passed, 0 failed; Liberty against flat timing within 5.1 ps | scripts/check_views.sh in signoff-6, runs record views-2, 9a22e9e |
| own checks (four-state, core resets, scan shift, switch, clocks, floorplan) | pass | pass | scripts/own_checks.sh, signoff-6, 9a22e9e |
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
| `make signoff` | the flow, the views, the whole signoff run and the project's own checks (scripts/own_checks.sh); at 8 threads from a clean checkout the flow took 66 minutes, the views 4, the signoff run 81 (most of it the kit's DRC deck) and the own checks about 11 (runs record signoff-7) |

`build/` may be a link to a scratch folder; nothing in it is committed.

Release 1.0 stays reproducible from its own commit, whose files still time with the ORFS platform's Liberty:
`git clone` the repository, `git checkout 9a22e9e`, and run `make signoff` there with an empty `build/`.

## Layout of the repository

rtl/ holds one module per file, tb/ the self-checking bench, tests/ the unit benches and their cases, model/ the
reference model, models/ the Murphi models, flow/ the ORFS configuration, its Tcl hooks and the constraints by mode,
scripts/ the project's own checks and view writers, signoff/ the sign-off configuration and open items, doc/ the
specification, interface, integration notes, model notes and design review, and runs/ the run table and records.

## Open items

signoff/pending is empty. Open, each with its run:

- Release 1.1 is not signed off (runs record signoff-7). The clock report fails on the synchronizer pairs, which the
  tree builder hung 0.6 to 0.8 ns ahead of the register mean; the balancing step now adds delay cells after each
  leaf buffer, run through the tree stage only (skew 0.302 ns and SRAM advance 0.746 to 0.754 ns at slow on the
  tree's estimates, clock report 102 of 102 on that database). The SRAM clock advance read 0.770 ns on the tree's
  estimates and 0.63 ns routed (0.29 ns at fast), under the 0.70 and 0.30 ns bands: routed, the register mean came
  0.34 ns earlier than estimated (2.21 against 2.55 ns) and the SRAM pins 0.20 ns earlier. The estimates' clock wire
  resistance is scaled like signal wires (0.70), which was measured on signal nets only; the tree's upper nets route
  on upper layers with less resistance than estimated. A calibration of clock wires, or a second balance on the
  global route's estimates, is not done. The antenna fix for input ports (51879bb) was checked on signoff-7's layout
  only.
- Hold at fast is +0.037 ns in signoff-7 on the switch's own gate (gating check, u_switch.en_hold to
  u_switch.hold_nand), +0.057 ns in release 1.0.
- The routed repair's first round repeats in the flow and alone (runs/eco-2.rst, and the same figures in signoff-7
  and its repair run alone on that database at 4 threads); two whole runs from the same files were not compared.
- The core registers see a shortest low phase of 4.161 ns at slow and clk_core_out 4.197 ns (signoff-7), behind the
  core test multiplexer and the tree, while the switch output meets 4.25 ns (design review fault 23). A NOR-NOR stage
  in place of the multiplexer was estimated at about 4.22 ns at the registers and was not built.
- Four mutants survive signoff's draw (runs/mutants-1.rst), judged unobservable; no test was added.
- A switch to clk_hold asked by hold_req within eight clk_hold cycles after a core reset release waits for the forcing
  handshake. It is a known limitation against the limit of six clk_hold cycles from hold_req, and the design is kept.
  Counted from hold_req, the longest is 120 ns (six clk_hold cycles) without metastability, where bench switch prints
  119.999 ns on 9a22e9e's RTL, and 180 ns (nine clk_hold cycles) with every synchronizer one period late, which is
  counted, not simulated. The limit from the release, ten clk_hold cycles, is unchanged (design review row 16).
  That count does not hold for a late rise in the window either: in a bench copy with hold_req raised 150 ns after
  the release, four switches took 215.7 to 224.0 ns from the release, over the 200 ns, because a rise more than
  about 120 ns after the release starts an ordinary switch. The committed bench raises hold_req only with the
  release, and the count has not been changed.
- Neither signoff run checks density; the kit's DRC deck takes about 90 minutes, most of a whole run. The release run
  leaves the kit's extra DRC rules out (over 10,000 cells); signoff-6 ran them.
- The hand-off timing models were compared with flat timing (runs/views-2.rst) but not timed at the top level of a
  chip.

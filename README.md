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

**Release 1.2, signed off: commit 0a9e4b7.** `make signoff JOBS=8 SIGNOFF_ARGS=--record` in a clean clone ended
**SIGNOFF PASS** (29 passed; lock, frozen, rebuilt, levels and record not applicable) with every own check passing and signoff/pending empty (runs record signoff-9), and
`signoff run signoff/crocus_dre.toml --release` on that build ended **SIGNOFF PASS** (30 passed, record 26 of
26 against runs/signoff.csv; runs record release-4).
The clone's flow ran at 4e018af for synthesis and floorplan and at c9b9f5a from placement on, and the clone then moved
to 0a9e4b7, which changes no input of the flow (the stage hashes matched, so no stage was redone); the views, the
signoff run and the own checks ran at 0a9e4b7. The hand-off
views read back with 79 passed, 0 failed. Changes from release 1.1, each with its design review row:

- the clock switch completes every switch that it starts: a side with the turn turns its enable on whatever hold_req
  says and passes the turn only with its enable on, so a hold_req that keeps changing no longer stops the core clock
  (row 25). Every gap of the core clock is one switch's, at most 64 ns without metastability (64.12 ns in bench
  switch), and rst_cfg_n's minimum is 260 ns (was 200 ns);
- the core and fabric resets are asserted, as well as released, through two-stage synchronizers, so every port and
  every register that another clock samples changes only at an edge of its own clock (row 26). The registers that
  reach an output or a clk_cfg register have their own reset branch, and scripts/reset_paths.tcl times those paths
  with clear arcs on: worst setup +0.762 ns at slow (mode full), hold +0.464 ns at fast;
- the tree stage gives the switch's enable registers their dont_touch mark back (row 27).

**Release 1.1, signed off: commit 9bf0ee5**, the previous release. `make signoff JOBS=8 SIGNOFF_ARGS=--record` from a clean clone ended
**SIGNOFF PASS** (28 passed; lock, frozen, rebuilt, levels, faults and record not applicable) with every own check
passing and signoff/pending empty (runs record signoff-8), and `signoff run signoff/crocus_dre.toml --release` on that
build ended **SIGNOFF PASS** (29 passed, record 25 of 25 against runs/signoff.csv; runs record release-3). The
hand-off views read back with 79 passed, 0 failed (make views in that build). Changes from release 1.0, each with its design review row:

- every reader of standard-cell timing uses the kit's Liberty, revision 0.1.4, instead of the ORFS platform's copy of
  0.1.3 (row 18; release 1.0's layout reads -0.049 ns of setup at slow with it, runs record kit-views-1);
- timing is closed before routing: the estimates take wire RC scaled to signoff's slow extraction, clock wires with
  their own resistance scale, and timing is repaired after global routing (row 19). Slow setup read +0.202 ns after
  the tree, +0.205 ns after global route, -0.098 ns routed before the routed repair on one endpoint that one resize
  mended, and +0.228 ns at signoff; release 1.0 read -1.118 ns routed before that repair;
- no clock net changes after routing: each synchronizer has its own leaf buffer, placed with both stages and set onto
  its tree's mean by delay cells (row 20; core skew 0.437 ns at slow);
- the SRAM clock pins have their own branch, set 0.8 ns ahead of the register mean in the tree stage and checked by
  the clock report (row 21; 0.729 to 0.746 ns at slow, 0.326 to 0.336 ns at fast);
- the completion front keeps its own read-address register (row 22; no RTL change, a synthesis keep);
- the switch asked right after a core reset is written as a known limitation (row 16), and the clock phases behind
  the switch are reported at the registers and clk_core_out (row 23, open). No RTL change since release 1.0.

**Release 1.0, signed off: commit 9a22e9e**, an earlier release. `make signoff SIGNOFF_ARGS=--record` from a clean clone ended **SIGNOFF
PASS** (28 passed; lock, frozen, rebuilt, levels, faults and record not applicable) with every own check passing and
signoff/pending empty (runs record signoff-6; the clone was made at 56d4b19 and moved to 9a22e9e, which changes only
the floorplan check's scan chain tracer, before the views and checks ran), and `signoff run signoff/crocus_dre.toml --release` on that build ended
**SIGNOFF PASS** (29 passed, record 24 of 24 against runs/signoff.csv; runs record release-2). The hand-off views read
back with 79 passed, 0 failed (runs record views-2).

RTL freeze: commit 8e40684. Changes after it, each for a finding named in its commit: 868b039 (the clock switch counts
from hold_req; design review row 14), dbf4733 (a short second core reset; design review row 15) and 558f578 (the
completion head's slot and member held decoded, for setup across the macro field; design review row 17).

## Targets and results

Measured figures come from the whole signoff run of runs record signoff-9 (commit 0a9e4b7, release 1.2) unless the
row names another run. Slack is extracted, per mode and corner; figures from placement or a clock tree alone are not used here.

| target | limit | measured | run, commit |
|---|---|---|---|
| cycles per sector, six survivors | at most 224 | 224 | bench workload, signoff-9, 0a9e4b7 |
| last completion beat to first rebuilt beat | at most 8 cycles | 7 | bench latency, signoff-9, 0a9e4b7 |
| switch completion from the edge of hold_req, bench under the sustained workload | at most 120 ns (six clk_hold cycles) | 79.9 ns | bench switch, signoff-9, 0a9e4b7 |
| switch completion from hold_req, netlist with SDF | at most 120 ns | 108.4 / 98.4 / 98.4 ns to clk_hold, 92.8 / 93.7 / 93.7 ns to clk_full (slow / typical / fast); without delays 94.9 and 91.9 ns; the longest come from pulses that start a switch and end before it completes | switch netlist simulation, signoff-9, 0a9e4b7 |
| longest interval between clk_core_out rising edges, hold_req turned back during switches | at most 85 ns (bench limit) | 64.12 ns | bench switch, signoff-9, 0a9e4b7 |
| switch to clk_hold asked at a core reset's release, counted from hold_req | six clk_hold cycles (120 ns); a known limitation (see Open items) | 119.999 ns without metastability (RTL); 180 ns with it, counted, not simulated | bench switch, signoff-9, 0a9e4b7 |
| return to clk_hold after a core reset, RTL | 100 to 140 ns from the release | 101.4 ns (shortest) | bench switch, signoff-9, 0a9e4b7 |
| shortest switched-clock phase | at least 4.25 ns | 4.255 ns RTL; 4.251 / 4.255 / 4.254 ns with SDF (slow / typical / fast) | bench switch and switch netlist simulation, signoff-9, 0a9e4b7 |
| clk_core_out shortest high / low phase | reported | 4.317 / 4.193 ns slow, 4.300 / 4.210 typical, 4.286 / 4.224 fast; core registers' low phase down to 4.155 ns at slow | switch netlist simulation, signoff-9, 0a9e4b7 |
| outputs under a reset | change only at a rising edge of their clock | every output on clk_core, clk_cfg and clk_fab in every bench run; paths through the clear pins +0.762 ns setup at slow, +0.464 ns hold at fast | bench and scripts/reset_paths.tcl, signoff-9, 0a9e4b7 |
| die outline | at most 3,539,000 um2, 3:2 | 2304 x 1536 um (3,538,944 um2); core 2283.84 x 1512.00 um | signoff-9, 0a9e4b7 |
| utilization at the floorplan | 52% | 52.0% (floorplan stage), within the floorplan check's 2 points | floorplan check, signoff-9, 0a9e4b7 |
| synthesized cells | about 42,300 (corrected plan) | 42,010, 6,790 registers | signoff size, signoff-9, 0a9e4b7 |
| placed cells | about 45,000 (corrected plan), at most 60,000 | 45,803; 0.823 mm2 of cells, 58.7% of the core with the macros | signoff-9, 0a9e4b7 |
| setup / hold, mode full | no violation | +0.271 / +0.214 ns slow, +1.949 / +0.109 typical, +2.612 / +0.054 fast; TNS 0; the hold figures are the switch's clock-gating check, data paths +0.230 / +0.137 / +0.074 ns | signoff-9, 0a9e4b7 |
| setup / hold, modes hold and shift | no violation | hold: +0.789 / +0.214, +1.959 / +0.109, +2.601 / +0.054; shift: +0.936 / +0.143, +2.056 / +0.069, +2.666 / +0.037 | signoff-9, 0a9e4b7 |
| clock insertion delay | at most 2.7 ns | 2.415 ns (clk_core, slow; 2.443 ns in mode hold) | clock report, signoff-9, 0a9e4b7 |
| skew over core and clk_cfg registers | at most 0.6 ns | 0.410 ns (slow) | clock report, signoff-9, 0a9e4b7 |
| skew over the fabric stages | at most 0.5 ns | 0.088 ns (slow) | clock report, signoff-9, 0a9e4b7 |
| SRAM clock advance | 0.8 ns planned; 0.70 to 0.95 ns at slow, 0.30 to 0.45 ns at fast | 0.726 to 0.738 ns slow, 0.325 to 0.335 ns fast, ahead of the register mean | clock report, signoff-9, 0a9e4b7 |
| slew, capacitance, fanout | Liberty limits | met (28 of 28 items) | signoff-9, 0a9e4b7 |
| static IR drop per rail | at most 3% | 0.196% (2.35 mV, VSS), 0.16% (1.94 mV, VDD) at 142.5 mW | signoff-9, 0a9e4b7 |
| DRC | clean | 0 markers (the kit's deck, 862 rules; SRAM as a black box; density not checked) | signoff-9, 0a9e4b7 |
| LVS | clean | pass, 10 of 10 (the kit's SRAM as a black box) | signoff-9, 0a9e4b7 |
| equivalence, RTL match, crossings, structure, grid, macros, antenna, routing | pass | pass | signoff-9, 0a9e4b7 |
| bench, gate-level bench, coverage, mutants, planted faults | pass | pass: 18 and 24 runs, lines 100%, branches 99.5%, mutants 96.7% and 85%, faults 2 of 2 | signoff-9, 0a9e4b7 |
| hand-off views read back | pass | 79 passed, 0 failed (scripts/check_views.sh) | make views in signoff-9, 0a9e4b7 |
| own checks (four-state, core resets, scan shift, switch, reset paths, clocks, floorplan, read-address copies, stage slack) | pass | pass | scripts/own_checks.sh, signoff-9, 0a9e4b7 |
| protocol, pipeline and clock switch models | no violation | pass (484,688, 1,834,393 and 19,041,353 states) | make model, 92105db |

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
| `make signoff` | the flow, the views, the whole signoff run and the project's own checks (scripts/own_checks.sh); at 8 threads in a clean clone the flow took 63 minutes, the views 4, the signoff run 97 (most of it the kit's DRC deck) and the own checks 14 (runs record signoff-9) |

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

- Closure before routing is not complete. In runs record signoff-9 the routed database met setup before the routed
  repair (+0.216 ns at slow against +0.103 ns on the global route's estimates), but hold at fast was +0.006 ns
  there, and the repair added 24 hold buffers and buffered 3 SRAM outputs whose routed load passed 0.75 of their
  64 fF limit, which the repair before routing did not see.
- The paths from the reset synchronizers through the clear pins of the registers that they clear are timed only by
  the own check scripts/reset_paths.tcl, since signoff times clear pins as recovery and removal checks alone, and
  the flow's repairs do not see them. The port reset branch gives them their margin (+0.762 ns at slow in
  signoff-9); no repair step targets them.
- The tree stage takes about 16 minutes, most of it the balance, which estimates the whole design's parasitics for
  each delay cell that it tries.
- The routed repair's first round repeats in the flow and alone (runs/eco-2.rst, and the same figures in signoff-7
  and its repair run alone on that database at 4 threads); two whole runs from the same files were not compared.
- The core registers see a shortest low phase of 4.155 ns at slow and clk_core_out 4.193 ns (signoff-9), behind the
  core test multiplexer and the tree, while the switch output meets 4.25 ns (design review fault 23). A NOR-NOR stage
  in place of the multiplexer was estimated at about 4.22 ns at the registers and was not built.
- Four mutants survive signoff's draw (runs/mutants-1.rst), judged unobservable; no test was added.
- A switch to clk_hold asked by a rise of hold_req up to about 120 ns after a core reset release, without
  metastability, can wait for the forcing handshake and is counted from the release, within ten clk_hold cycles. It
  is a known limitation against the limit of six clk_hold cycles from hold_req, and the design is kept (design review
  row 16). Counted from hold_req, the longest is 120 ns (six clk_hold cycles) without metastability, where bench
  switch prints 119.999 ns on the RTL of releases 1.0, 1.1 and 1.2, and 180 ns (nine clk_hold cycles) with every
  synchronizer one period late, which is counted, not simulated. A later rise is an ordinary switch, within six
  clk_hold cycles of hold_req. Bench switch raises hold_req only with the release, so a later rise is not simulated.
- When hold_req returns before a switch to clk_hold has completed, the switch gives one clk_hold cycle and the
  switch back to clk_full completes up to 116.8 ns after the return without metastability and up to 153.8 ns with
  every synchronizer one period late, over six clk_hold cycles (design review row 25). The second figure is counted,
  not simulated. hold_ack can be 1 for one clk_core cycle in that case.
- The minimum reset lengths are derived with both oscillators running. rst_cfg_n and rst_fab_n applied while clk_full
  is stopped in the hold mode are not covered.
- Neither signoff run checks density; the kit's DRC deck takes about 90 minutes, most of a whole run. The release run
  leaves the kit's extra DRC rules out (over 10,000 cells); signoff-6, signoff-8 and signoff-9 ran them.
- The hand-off Liberty models give each output only its latest clock-to-output time. With the kit's Liberty 0.1.4,
  whose input pins carry capacitance ranges, flat timing gives the earliest output times 40 to 85 ps earlier at
  slow and 25 to 49 ps at fast (runs record views-3; design review row 24), so a chip must not close hold on paths
  from the block's outputs with the models alone. The models were not timed at the top level of a chip.

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = crocus_dre
export PLATFORM = ihp-sg13g2

# sram views
sram = RM_IHPSG13_2P_512x32_c2_bm_bist
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(sram_dir)/lef/$(sram).lef
export ADDITIONAL_GDS = $(sram_dir)/gds/$(sram).gds
export ADDITIONAL_SLOW_LIBS = $(sram_dir)/lib/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram_dir)/lib/$(sram)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(sram_dir)/lib/$(sram)_typ_1p20V_25C.lib

# standard-cell timing: the kit's own Liberty (revision 0.1.4), not the
# platform's older copy (0.1.3), in synthesis, every corner of the flow and
# signoff alike
stdcell_lib_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(stdcell_lib_dir)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(stdcell_lib_dir)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(stdcell_lib_dir)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# wire parasitics of every estimate, scaled to signoff's slow extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Setup closes at the slow corner and hold at both, so the flow repairs with
# both loaded, and synthesis maps against the slow views.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(FLOW_DIR)/sdc/full.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8510
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# The flow reads the full-rate constraints with test_mode and scan_en left
# free, so that repair also sees the scan shift paths.
export SDC_SCAN_FREE = 1

# floorplan
# Sized from the synthesis of the timing-fixed RTL, 1.797 mm2 of cells, ties
# and macros at the floorplan, for 52% utilization in a 3:2 outline. The first
# synthesis had 0.554 mm2 of cells and gave a core 1% smaller. The core's
# origin and size are whole sites and rows.
export DIE_AREA = 0 0 2304.00 1536.00
export CORE_AREA = 10.08 11.34 2293.92 1523.34
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_touch.tcl

# macros, rows and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# The scan twins replace the registers just before the grid, whose global
# connection then joins their supplies. The floorplan's own database keeps
# the synthesized netlist.
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl
export PLACE_DENSITY = 0.60
# Repair at placement leaves room for the longer routed wires, so that the
# repair after global routing has little left to do. The kit's slow Liberty allows 2.507 ns of slew; at a
# margin of 15% the routed layout of commit d028380 had 595 pins over 1.2 ns
# and missed setup by 0.17 ns at slow on a nand4_1 that drove 540 um of wire
# to the slice read address with a 2.0 ns slew. At 50% repair buffers every
# net past 1.25 ns. The setup margin at the clock tree leaves room for the
# routed wires too.
export SLEW_MARGIN = 50
# The SRAM outputs allow 64 fF. Repair before routing buffers them, and every
# other net, from 75% of its limit, so that the routed wires stay within it
# without repair after routing.
export CAP_MARGIN = 25
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.08

# test_mode selects the clocks ahead of the port budgets' reference pins,
# where the metrics' report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# clock tree
# Liberty's fanout limit of 8 binds the tree too. The tree's branch points
# fall on the SRAM macros, and moving them around the macros bent the tree
# (1.0 ns of skew, 3.1 ns of insertion delay), so the tree is built over the
# macros and detailed placement moves the few covered buffers aside.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 250 \
	-sink_clustering_size 8 -sink_clustering_max_diameter 100 -clustering_exponent 2 \
	-wire_unit 25 -apply_ndr none -no_obstruction_aware -clk_nets {clk_core clk_sram clk_cfg clk_fab_tree}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC = $(FLOW_DIR)/sdc/full.sdc

# routing and finishing
# The global router may end with a little overflow, which detailed routing
# clears. With overflow left it also drops the clock trees' spacing rules one
# net at a time and routes again, 12 minutes a round, so the trees are built
# without those rules.
# Antennas are repaired on the detailed routes. At global routing 996 diodes
# went in, and the incremental route that follows them was still running
# after 17 minutes.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Timing is closed before detailed routing, on global-route estimates at the
# slow corner's wire parasitics, and the ECO on the extracted routed wires
# mends what is left.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl

include = ["signoff/crocus_dre.limits.toml", "signoff/crocus_dre.sources.toml"]
design = "design.json"
patience = 6

# The flow's results; while working, -D final=4_cts judges an earlier database.
[vars]
results = "build/flow/results/ihp-sg13g2/crocus_dre/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$final.odb"
gds = "$results/$final.gds"

# Standard-cell timing from the kit's own Liberty (revision 0.1.4), the same
# files that synthesis, the flow, the views, the clock report and the SDF read.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "full"
sdc = ["flow/sdc/full.sdc"]

[[mode]]
name = "hold"
sdc = ["flow/sdc/hold.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with scan_out tied low"

# tied and unused port bits
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "responses are OKAY or SLVERR only, and member command bits 63 to 39 are always zero"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "registers are word-addressed and no writable field lies above bit 15"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["hold_req"]
to = ["u_switch.u_full_req.stage1", "u_switch.u_hold_req.stage1"]
reason = "request from the hold-up supervisor, two stages in clk_full and two in clk_hold"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_status.stage1", "u_switch.u_hold_reset.stage1"]
reason = "asserted and released through a two-stage synchronizer in each clock that it reaches"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage1"]
reason = "asserted and released through a two-stage synchronizer in the core clock"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.stage1"]
reason = "asserted and released through a two-stage synchronizer in clk_fab"

# clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_switch.en_full", "u_switch.en_hold", "u_switch.full_token", "u_switch.hold_token", "u_switch.hold_force_req", "u_switch.full_force_ack"]
reason = "each side sees the other's enable, turn token and forcing handshake through two stages in its own clock before its own enable rises"


# the two faults of release 1.1's clock switch and resets, planted back
[[fault]]
patch = "tests/faults/switch_turn_passed_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_asserted_at_once.patch"
fails = "bench"

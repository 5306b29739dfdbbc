include = "signoff/crocus_dre.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/results/ihp-sg13g2/crocus_dre/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/crocus_dre/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/crocus_dre/base/6_final.gds"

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

{
  "top": "crocus_dre",
  "files": [
    "rtl/dre_gf_mul.v",
    "rtl/dre_sram_2p.v",
    "rtl/dre_sync.v",
    "rtl/dre_reset_sync.v",
    "rtl/dre_clock_mux.v",
    "rtl/dre_clock_gate.v",
    "rtl/dre_clock_buf.v",
    "rtl/dre_clock_switch.v",
    "rtl/dre_fabric_stage.v",
    "rtl/dre_desc_in.v",
    "rtl/dre_sequencer.v",
    "rtl/dre_cpl_in.v",
    "rtl/dre_slice.v",
    "rtl/dre_readout.v",
    "rtl/dre_out_buf.v",
    "rtl/dre_events.v",
    "rtl/dre_regs.v",
    "rtl/crocus_dre.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_full", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_hold", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_fab_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "crocus_dre_tb",
    "files": ["tb/crocus_dre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forwarding",
      "+test=backtoback",
      "+test=backpressure",
      "+test=errors",
      "+test=events",
      "+test=resets",
      "+test=resets_together",
      "+test=switch",
      "+test=fabric",
      "+test=known_answer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dre_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/full.sdc"]},
  "goal": {"figure": "bench_sector_cycles", "claimed": 224},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "mcb",
  "files": [
    "rtl/mcb_sync.sv",
    "rtl/mcb_reset_sync.sv",
    "rtl/mcb_clock_gate.sv",
    "rtl/mcb_sram_1p_512x64.sv",
    "rtl/mcb_sram_2p_512x32.sv",
    "rtl/mcb_desc_fifo.sv",
    "rtl/mcb_rx.sv",
    "rtl/mcb_ingress.sv",
    "rtl/mcb_pktbuf.sv",
    "rtl/mcb_segmenter.sv",
    "rtl/mcb_scheduler.sv",
    "rtl/mcb_tx.sv",
    "rtl/mcb_mapper.sv",
    "rtl/mcb_carrier_core.sv",
    "rtl/mcb_scoreboard.sv",
    "rtl/mcb_resequencer.sv",
    "rtl/mcb_reader.sv",
    "rtl/mcb_egress.sv",
    "rtl/mcb_demapper.sv",
    "rtl/mcb_config.sv",
    "rtl/mcb_counters.sv",
    "rtl/mcb_mbist_lane.sv",
    "rtl/mcb_mbist.sv",
    "rtl/mcb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "clk_rx0", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_rx1", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_rx2", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_rx3", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rx0_n", "active": "low", "sync": false},
    {"port": "rst_rx1_n", "active": "low", "sync": false},
    {"port": "rst_rx2_n", "active": "low", "sync": false},
    {"port": "rst_rx3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mcb_tb",
    "files": ["model/mcb_model.sv", "tb/mcb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=loss",
      "+test=reorder",
      "+test=carrier",
      "+test=backpressure",
      "+test=mapper",
      "+test=reset_sweep",
      "+test=config",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=models",
      "+test=mbist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcb_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mcb_func.sdc"]},
  "goal": {"figure": "bench_egress_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "fbe",
  "files": [
    "rtl/fbe_pkg.sv",
    "rtl/fbe_sync.sv",
    "rtl/fbe_reset_sync.sv",
    "rtl/fbe_clock_gate.sv",
    "rtl/fbe_sram_1p_256x64.sv",
    "rtl/fbe_sram_1p_256x32.sv",
    "rtl/fbe_sram_2p_256x32.sv",
    "rtl/fbe_sram_2p_256x16.sv",
    "rtl/fbe_input.sv",
    "rtl/fbe_extract.sv",
    "rtl/fbe_directory.sv",
    "rtl/fbe_lane_buffer.sv",
    "rtl/fbe_lane_merge.sv",
    "rtl/fbe_lane_writeback.sv",
    "rtl/fbe_lane.sv",
    "rtl/fbe_bank.sv",
    "rtl/fbe_crossbar.sv",
    "rtl/fbe_free_list_bank.sv",
    "rtl/fbe_free_list.sv",
    "rtl/fbe_readout.sv",
    "rtl/fbe_regs.sv",
    "rtl/fbe_cfg_port.sv",
    "rtl/fbe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fbe_tb",
    "files": ["tb/fbe_ref_model.sv", "tb/fbe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_burst",
      "+test=overflow",
      "+test=readout",
      "+test=clear",
      "+test=framing",
      "+test=rst",
      "+test=cfg_rst",
      "+test=pool",
      "+test=elastic",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fbe_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/fbe_func.sdc"]},
  "goal": {"figure": "bench_full_row_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

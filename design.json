{
  "top": "gudgeon",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_1p_512x16.v",
    "rtl/sram_1p_512x32.v",
    "rtl/gudgeon.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5, "target_ns": 8.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gudgeon_tb",
    "files": ["tb/gudgeon_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gudgeon_model.py",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

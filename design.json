{
  "top": "gudgeon",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/sram_2p_512x16.v",
    "rtl/sram_1p_512x16.v",
    "rtl/sram_1p_512x32.v",
    "rtl/filter_lane.v",
    "rtl/filter_output.v",
    "rtl/gather.v",
    "rtl/gather_band_fill.v",
    "rtl/gather_divider.v",
    "rtl/gather_enum_base.v",
    "rtl/gather_enum_column.v",
    "rtl/gather_enum_line.v",
    "rtl/gather_enum_plane.v",
    "rtl/gather_enum_zbound.v",
    "rtl/gather_enumerator.v",
    "rtl/gather_fifo.v",
    "rtl/gather_interp.v",
    "rtl/gather_pipe.v",
    "rtl/gather_pipe_delay.v",
    "rtl/gather_recip.v",
    "rtl/gather_voxel.v",
    "rtl/intake.v",
    "rtl/intake_fit.v",
    "rtl/intake_fit_table.v",
    "rtl/intake_mac.v",
    "rtl/intake_sweep.v",
    "rtl/math_unit.v",
    "rtl/ramp_filter.v",
    "rtl/register_file.v",
    "rtl/ring_handshake.v",
    "rtl/ring_node.v",
    "rtl/gudgeon.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gudgeon_tb",
    "files": [
      "tb/gudgeon_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=stall +seed=3",
      "+test=resets +seed=4",
      "+test=ringreset +seed=5",
      "+test=slowdram +seed=6",
      "+test=corner +seed=7",
      "+test=corner +cases=tests/cases/review16 +gathercase=rv_depth +watchdog=1000000 +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gudgeon_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "awg",
  "files": [
    "rtl/awg_reset_sync.v",
    "rtl/awg_clock_gate.v",
    "rtl/awg_sram_sp512x64.v",
    "rtl/awg_sram_sp256x32.v",
    "rtl/awg_sram_tp256x32.v",
    "rtl/awg_booth_row.v",
    "rtl/awg_csa_tree.v",
    "rtl/awg_horner_reduce.v",
    "rtl/awg_horner_round.v",
    "rtl/awg_cal_product.v",
    "rtl/awg_cal_sum.v",
    "rtl/awg_cal_round.v",
    "rtl/awg_axi.v",
    "rtl/awg_sequencer.v",
    "rtl/awg_interp.v",
    "rtl/awg_calib.v",
    "rtl/awg_event_pipe.v",
    "rtl/awg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_axi",
      "period_ns": 17.36,
      "target_ns": 17.36
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "awg_tb",
    "files": [
      "tb/awg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=splice +seed=2",
      "+test=order +seed=10",
      "+test=wrap +seed=3",
      "+test=horner +seed=4",
      "+test=calset +seed=5",
      "+test=memories +seed=6",
      "+test=early +seed=7",
      "+test=resets +seed=8",
      "+test=transfer +seed=9",
      "+test=counters +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/awg_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/awg_func.sdc"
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

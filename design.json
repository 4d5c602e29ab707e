{
  "top": "konya_dfe",
  "files": [
    "rtl/dfe_bus_rx.v",
    "rtl/dfe_carry_save.v",
    "rtl/dfe_clock_div4.v",
    "rtl/dfe_clock_gate.v",
    "rtl/dfe_clock_mux.v",
    "rtl/dfe_combiner.v",
    "rtl/dfe_config.v",
    "rtl/dfe_deskew.v",
    "rtl/dfe_deskew_read.v",
    "rtl/dfe_deskew_write.v",
    "rtl/dfe_equalizer.v",
    "rtl/dfe_fbf_lane.v",
    "rtl/dfe_ffe_branch.v",
    "rtl/dfe_ffe_lane.v",
    "rtl/dfe_gray_pointer.v",
    "rtl/dfe_level_product.v",
    "rtl/dfe_mbist.v",
    "rtl/dfe_multiplier.v",
    "rtl/dfe_out_fmt.v",
    "rtl/dfe_reset_sync.v",
    "rtl/dfe_scan_gate.v",
    "rtl/dfe_scheduler.v",
    "rtl/dfe_select_adder.v",
    "rtl/dfe_sram_2p.v",
    "rtl/dfe_sync.v",
    "rtl/dfe_tap.v",
    "rtl/dfe_core.v",
    "rtl/konya_dfe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.4175,
      "target_ns": 8.4175
    },
    {
      "port": "in_clk",
      "period_ns": 20.8333,
      "target_ns": 20.8333
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "konya_dfe_tb",
    "files": [
      "tb/konya_dfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=skew",
      "+test=field",
      "+test=config",
      "+test=resets",
      "+test=mbist",
      "+test=tap",
      "+test=train"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
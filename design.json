{
  "top": "cholesky_precoder",
  "files": [
    "rtl/anchor_path.v",
    "rtl/cfg_port.v",
    "rtl/cfg_receiver.v",
    "rtl/channel_ingest.v",
    "rtl/cholesky_precoder.v",
    "rtl/clock_gate.v",
    "rtl/factor_booth_sum.v",
    "rtl/factor_csa_tree.v",
    "rtl/factor_lane.v",
    "rtl/factor_narrow.v",
    "rtl/factor_network.v",
    "rtl/factor_pipeline.v",
    "rtl/factor_round.v",
    "rtl/factor_scaler.v",
    "rtl/factor_select.v",
    "rtl/gram_array.v",
    "rtl/gram_element.v",
    "rtl/interp_blend.v",
    "rtl/interp_lane.v",
    "rtl/prefix_adder32.v",
    "rtl/reset_sync.v",
    "rtl/rsqrt.v",
    "rtl/rsqrt_table.v",
    "rtl/slot_control.v",
    "rtl/solve_back.v",
    "rtl/solve_booth_encode.v",
    "rtl/solve_booth_rows.v",
    "rtl/solve_csa_tree.v",
    "rtl/solve_forward.v",
    "rtl/solve_mac.v",
    "rtl/solve_out_scale.v",
    "rtl/solve_prefix_adder.v",
    "rtl/solve_round.v",
    "rtl/solve_scaler.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/symbol_input.v",
    "rtl/symbol_output.v",
    "rtl/symbol_path.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cholesky_precoder_tb",
    "files": [
      "tb/cholesky_precoder_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=extremes",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_phases +seed=3",
      "+test=framing",
      "+test=config",
      "+test=framing_disabled",
      "+test=status_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cholesky_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

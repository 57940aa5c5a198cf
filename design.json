{
  "top": "teaberry",
  "files": [
    "rtl/acc_bank.sv",
    "rtl/act_store.sv",
    "rtl/aexp_store.sv",
    "rtl/wgt_store.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/stream_skid.sv",
    "rtl/checksum_row_gen.sv",
    "rtl/act_input.sv",
    "rtl/config_regs.sv",
    "rtl/tile_descriptors.sv",
    "rtl/tile_exp_store.sv",
    "rtl/weight_fifo.sv",
    "rtl/wgt_input.sv",
    "rtl/pe.sv",
    "rtl/pe_array.sv",
    "rtl/exp_path.sv",
    "rtl/leading_zeros.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_from_int.sv",
    "rtl/scaling_unit.sv",
    "rtl/compute.sv",
    "rtl/pass_sequencer.sv",
    "rtl/recompute.sv",
    "rtl/fixed_from_fp32.sv",
    "rtl/row_check.sv",
    "rtl/column_check.sv",
    "rtl/check_tolerance.sv",
    "rtl/drain_check.sv",
    "rtl/result_output.sv",
    "rtl/fault_report.sv",
    "rtl/teaberry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "safety_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "safety_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teaberry_tb",
    "files": [
      "tests/stream_source.sv",
      "tests/stream_sink.sv",
      "tests/teaberry_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=multipass",
      "+test=small",
      "+test=bounds",
      "+test=config_change",
      "+test=backpressure +then=readback_flood",
      "+test=reset_core",
      "+test=reset_safety",
      "+test=inject",
      "+test=range +then=saturate",
      "+test=malformed +then=overflow_sign",
      "+test=random +seed=1 +then=random_readback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/teaberry_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/teaberry_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "fec_slice",
  "files": [
    "rtl/fec_slice.v",
    "rtl/bch_chien.v",
    "rtl/bch_solver.v",
    "rtl/bch_syndrome.v",
    "rtl/clock_gate.v",
    "rtl/deint_bank.v",
    "rtl/deinterleaver.v",
    "rtl/error_counters.v",
    "rtl/ldpc_check_nodes.v",
    "rtl/ldpc_decoder.v",
    "rtl/ldpc_unit.v",
    "rtl/llr_buffer.v",
    "rtl/lsb_slicer.v",
    "rtl/payload_out.v",
    "rtl/ram_1r1w_64x64.v",
    "rtl/ram_sp_128x64.v",
    "rtl/ram_sp_64x28.v",
    "rtl/reg_block.v",
    "rtl/reg_sync.v",
    "rtl/reslicer.v",
    "rtl/sym_input.v",
    "rtl/symbol_buffer.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fec_slice_tb",
    "files": [
      "tb/fec_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing68",
      "+test=spacing72",
      "+test=backpressure",
      "+test=input_errors",
      "+test=registers",
      "+test=bch_limits",
      "+test=ldpc_limits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=counter_clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "buddleia_ecc",
  "files": [
    "build/log_overflow/src/rtl/ecc_pkg.sv",
    "build/log_overflow/src/rtl/ecc_clock_gate.sv",
    "build/log_overflow/src/rtl/ecc_sync.sv",
    "build/log_overflow/src/rtl/ecc_reset_mux.sv",
    "build/log_overflow/src/rtl/ecc_reset_sync.sv",
    "build/log_overflow/src/rtl/ecc_sram_64x256.sv",
    "build/log_overflow/src/rtl/ecc_regfile_64x64.sv",
    "build/log_overflow/src/rtl/ecc_remap.sv",
    "build/log_overflow/src/rtl/ecc_decode_lane.sv",
    "build/log_overflow/src/rtl/ecc_encode_lane.sv",
    "build/log_overflow/src/rtl/ecc_merge.sv",
    "build/log_overflow/src/rtl/ecc_expect_queue.sv",
    "build/log_overflow/src/rtl/ecc_return_fifo.sv",
    "build/log_overflow/src/rtl/ecc_write_buffer.sv",
    "build/log_overflow/src/rtl/ecc_error_log.sv",
    "build/log_overflow/src/rtl/ecc_line_class.sv",
    "build/log_overflow/src/rtl/ecc_write_schedule.sv",
    "build/log_overflow/src/rtl/ecc_subchannel.sv",
    "build/log_overflow/src/rtl/ecc_regs.sv",
    "build/log_overflow/src/rtl/ecc_reg_cdc.sv",
    "build/log_overflow/src/rtl/buddleia_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "buddleia_ecc_tb",
    "files": [
      "build/log_overflow/src/tb/buddleia_ecc_tb_pkg.sv",
      "build/log_overflow/src/tb/buddleia_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=merges",
      "+test=stalls",
      "+test=resets",
      "+test=registers",
      "+test=vectors",
      "+test=mixed",
      "+test=mixed +seed=2",
      "+test=log"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/buddleia_ecc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Chipkill Correct Memory Architecture"
    ]
  }
}

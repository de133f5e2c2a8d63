{
  "top": "buddleia_ecc",
  "files": [
    "rtl/ecc_pkg.sv",
    "rtl/ecc_clock_gate.sv",
    "rtl/ecc_sync.sv",
    "rtl/ecc_reset_mux.sv",
    "rtl/ecc_reset_sync.sv",
    "rtl/ecc_sram_64x256.sv",
    "rtl/ecc_regfile_64x64.sv",
    "rtl/ecc_remap.sv",
    "rtl/ecc_decode_lane.sv",
    "rtl/ecc_encode_lane.sv",
    "rtl/ecc_merge.sv",
    "rtl/ecc_expect_queue.sv",
    "rtl/ecc_return_fifo.sv",
    "rtl/ecc_write_buffer.sv",
    "rtl/ecc_error_log.sv",
    "rtl/ecc_line_class.sv",
    "rtl/ecc_write_schedule.sv",
    "rtl/ecc_subchannel.sv",
    "rtl/ecc_regs.sv",
    "rtl/ecc_reg_cdc.sv",
    "rtl/buddleia_ecc.sv"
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
      "tb/buddleia_ecc_tb_pkg.sv",
      "tb/buddleia_ecc_tb.sv"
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
      "+test=mixed +seed=2"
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

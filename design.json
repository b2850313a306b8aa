{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_check_ram.sv",
    "rtl/ldpc_sign_ram.sv",
    "rtl/ldpc_llr_ram.sv",
    "rtl/ldpc_input_parser.sv",
    "rtl/ldpc_config_regs.sv",
    "rtl/ldpc_transposer.sv",
    "rtl/ldpc_channel_syndrome.sv",
    "rtl/ldpc_schedule_planner.sv",
    "rtl/ldpc_input.sv",
    "rtl/ldpc_mode_controller.sv",
    "rtl/ldpc_sequencer.sv",
    "rtl/ldpc_rotator.sv",
    "rtl/ldpc_node_processor.sv",
    "rtl/ldpc_check_update.sv",
    "rtl/ldpc_loop_datapath.sv",
    "rtl/ldpc_output.sv",
    "rtl/ldpc_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=minsum",
      "+test=limits",
      "+test=config",
      "+test=zeros",
      "+test=length",
      "+test=backpressure",
      "+test=weight_queue",
      "+test=stalls +seed=1",
      "+test=reset",
      "+test=stalls +seed=3 +case=config",
      "+test=stalls +seed=4 +case=length"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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

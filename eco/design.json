{
  "top": "ldpc_decoder",
  "files": [
    "build/eco/src/rtl/ldpc_pkg.sv",
    "build/eco/src/rtl/ldpc_clock_gate.sv",
    "build/eco/src/rtl/ldpc_check_ram.sv",
    "build/eco/src/rtl/ldpc_sign_ram.sv",
    "build/eco/src/rtl/ldpc_llr_ram.sv",
    "build/eco/src/rtl/ldpc_input_parser.sv",
    "build/eco/src/rtl/ldpc_config_regs.sv",
    "build/eco/src/rtl/ldpc_transposer.sv",
    "build/eco/src/rtl/ldpc_channel_syndrome.sv",
    "build/eco/src/rtl/ldpc_schedule_planner.sv",
    "build/eco/src/rtl/ldpc_input.sv",
    "build/eco/src/rtl/ldpc_mode_controller.sv",
    "build/eco/src/rtl/ldpc_sequencer.sv",
    "build/eco/src/rtl/ldpc_rotator.sv",
    "build/eco/src/rtl/ldpc_node_processor.sv",
    "build/eco/src/rtl/ldpc_check_update.sv",
    "build/eco/src/rtl/ldpc_loop_datapath.sv",
    "build/eco/src/rtl/ldpc_output.sv",
    "build/eco/src/rtl/ldpc_decoder.sv"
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
      "build/eco/src/tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=build/eco/src/tests/cases",
      "+test=minsum +case_dir=build/eco/src/tests/cases",
      "+test=limits +case_dir=build/eco/src/tests/cases",
      "+test=config +case_dir=build/eco/src/tests/cases",
      "+test=zeros +case_dir=build/eco/src/tests/cases",
      "+test=length +case_dir=build/eco/src/tests/cases",
      "+test=backpressure +case_dir=build/eco/src/tests/cases",
      "+test=weight_queue +case_dir=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +case_dir=build/eco/src/tests/cases",
      "+test=reset +case_dir=build/eco/src/tests/cases",
      "+test=stalls +seed=3 +case=config +case_dir=build/eco/src/tests/cases",
      "+test=stalls +seed=4 +case=length +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/ldpc_model.py",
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

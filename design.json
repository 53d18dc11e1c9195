{
  "top": "ccp",
  "files": [
    "rtl/ccp_pkg.sv",
    "rtl/ccp_clkgate.sv",
    "rtl/ccp_bank.sv",
    "rtl/ccp_xbar_bank.sv",
    "rtl/ccp_xbar.sv",
    "rtl/ccp_unit_writer.sv",
    "rtl/ccp_return_writer.sv",
    "rtl/ccp_regs.sv",
    "rtl/ccp_sequencer.sv",
    "rtl/ccp_frontend.sv",
    "rtl/ccp_classifier.sv",
    "rtl/ccp_mac.sv",
    "rtl/ccp_stats.sv",
    "rtl/ccp_recip.sv",
    "rtl/ccp_solver.sv",
    "rtl/ccp_csa_tree.sv",
    "rtl/ccp_lane.sv",
    "rtl/ccp_apply.sv",
    "rtl/ccp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccp_tb",
    "files": [
      "tb/ccp_tb_monitor.sv",
      "tb/ccp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throttle",
      "+test=models",
      "+test=degenerate",
      "+test=edges",
      "+test=edges +luma=late",
      "+test=edges +above=slow",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers",
      "+test=merge",
      "+test=reset"
    ]
  },
  "spec": "doc/ccp.rst",
  "model": "model/ccp_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ccp_func.sdc"
    ]
  },
  "goal": {
    "figure": "scaled_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Development of a 3D-FFT Logic for Car-Parrinello Calculation",
      "Design of an FFT Circuit Using a State-Machine Description Generated Directly from C"
    ]
  }
}
{
  "top": "rmi_top",
  "files": [
    "rtl/rmi_pkg.sv",
    "rtl/rmi_revision_cell.sv",
    "rtl/rmi_sync.sv",
    "rtl/rmi_reset_sync.sv",
    "rtl/rmi_clock_gate.sv",
    "rtl/rmi_sram.sv",
    "rtl/rmi_slice_fill.sv",
    "rtl/rmi_bank.sv",
    "rtl/rmi_slice.sv",
    "rtl/rmi_fe_*.sv",
    "rtl/rmi_frontend.sv",
    "rtl/rmi_write_xbar.sv",
    "rtl/rmi_read_xbar.sv",
    "rtl/rmi_apb_regs.sv",
    "rtl/rmi_config_cdc.sv",
    "rtl/rmi_status_cdc.sv",
    "rtl/rmi_sat_counter.sv",
    "rtl/rmi_reset_ctrl.sv",
    "rtl/rmi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmi_tb",
    "files": [
      "tb/rmi_ref_pkg.sv",
      "tb/rmi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload.csv"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=directed",
      "+test=config",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extremes",
      "+test=e0_rules"
    ],
    "defines": [
      "RMI_REVISION_D1",
      "RMI_REVISION_E0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rmi_ref_pkg.sv",
  "macros": [
    "rmi_sram_1r1w_128x64",
    "rmi_frontend",
    "rmi_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rmi_top.tcl",
    "sdc": [
      "constraints/rmi_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "RMI_REVISION_CELLS",
    "RMI_REVISION_D1",
    "RMI_REVISION_E0"
  ]
}

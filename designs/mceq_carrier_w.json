{
  "top": "mceq_carrier",
  "files": [
    "rtl/mceq_carrier_pkg.sv",
    "rtl/mceq_clock_gate.sv",
    "rtl/mceq_sram.sv",
    "rtl/w/mceq_butterfly_corner.sv",
    "rtl/w/mceq_butterfly.sv",
    "rtl/mceq_canceller.sv",
    "rtl/mceq_dfe.sv",
    "rtl/mceq_lms.sv",
    "rtl/mceq_carrier_regs.sv",
    "rtl/mceq_carrier.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mceq_tb",
    "files": [
      "rtl/mceq_reset_sync.sv",
      "rtl/mceq_in_station.sv",
      "rtl/mceq_out_station.sv",
      "rtl/mceq_exchange.sv",
      "rtl/mceq_monitor.sv",
      "rtl/mceq_carrier_ctrl.sv",
      "rtl/mceq_revision_bit.sv",
      "rtl/w/mceq_top_regs.sv",
      "rtl/mceq_cfg_bridge.sv",
      "rtl/mceq_ring_node.sv",
      "rtl/mceq_top.sv",
      "tb/fakeram_256x64.sv",
      "tb/mceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_w"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_carrier0",
    "plusargs": [
      "+test=workload +cases=tests/cases_w",
      "+test=reset_core +cases=tests/cases_w +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_ring +cases=tests/cases_w +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_sweep +cases=tests/cases_w +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_bridge +cases=tests/cases_w +verilator+rand+reset+2 +verilator+seed+14",
      "+test=carrier_ctrl +cases=tests/cases_w",
      "+test=edge_link +cases=tests/cases_w",
      "+test=lms_dfe +cases=tests/cases_w",
      "+test=ring_burst +cases=tests/cases_w",
      "+test=valid_gaps +cases=tests/cases_w",
      "+test=monitor +cases=tests/cases_w",
      "+test=wrap_corners +cases=tests/cases_w"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mceq_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mceq_carrier_w_func.sdc"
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

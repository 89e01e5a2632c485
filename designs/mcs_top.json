{
  "top": "mcs_top",
  "files": [
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_clock_mux.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_sram_128x64.sv",
    "rtl/mcs_window.sv",
    "rtl/mcs_bank.sv",
    "rtl/mcs_enqueue.sv",
    "rtl/mcs_config.sv",
    "rtl/mcs_match_slice.sv",
    "rtl/mcs_match.sv",
    "rtl/mcs_output.sv",
    "rtl/mcs_mbist.sv",
    "rtl/mcs_tap.sv",
    "rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_tb",
    "files": [
      "tb/mcs_sram_fault_pkg.sv",
      "model/mcs_model.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=unicast",
      "+test=multicast",
      "+test=burst",
      "+test=config",
      "+test=full",
      "+test=tap",
      "+test=mbist",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mcs_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_slot_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

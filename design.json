{
  "top": "ohp_slice",
  "files": [
    "rtl/ohp_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1p_256x128.sv",
    "rtl/flit_ingress.sv",
    "rtl/delay_pipe.sv",
    "rtl/context_store.sv",
    "rtl/bip_store.sv",
    "rtl/pmtcm_builder.sv",
    "rtl/aps_inserter.sv",
    "rtl/hdlc_framer.sv",
    "rtl/gcc_framer.sv",
    "rtl/oh_merge.sv",
    "rtl/event_counters.sv",
    "rtl/msg_port.sv",
    "rtl/cfg_port.sv",
    "rtl/ohp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "msg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "msg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ohp_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram_256x128.v",
      "tb/ohp_model.sv",
      "tb/ohp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=msg_reset",
      "+test=cfg_reset",
      "+test=gcc",
      "+test=levels",
      "+test=aps",
      "+test=sideband",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=core_reset +seed=2",
      "+test=msg_reset +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ohp_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
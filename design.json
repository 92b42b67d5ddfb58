{
  "top": "tacora_trk",
  "files": [
    "rtl/tacora_pkg.sv",
    "rtl/tacora_sync.sv",
    "rtl/tacora_reset_sync.sv",
    "rtl/tacora_clock_gate.sv",
    "rtl/tacora_sram_128x64.sv",
    "rtl/tacora_async_fifo.sv",
    "rtl/tacora_hash.sv",
    "rtl/tacora_route.sv",
    "rtl/tacora_xtable.sv",
    "rtl/tacora_select.sv",
    "rtl/tacora_release_queue.sv",
    "rtl/tacora_lane.sv",
    "rtl/tacora_credit.sv",
    "rtl/tacora_config.sv",
    "rtl/tacora_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_port",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tacora_trk_tb",
    "files": [
      "tb/tacora_tb_pkg.sv",
      "tb/tacora_trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rows64",
      "+test=exchange",
      "+test=deskew",
      "+test=credit",
      "+test=axi",
      "+test=reset_mid",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=review",
      "+test=vectors",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tacora_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

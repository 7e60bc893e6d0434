{
  "top": "orewa_xc",
  "files": [
    "build/sources/rtl/orewa_pkg.sv",
    "build/sources/rtl/common/*.sv",
    "build/sources/rtl/port/*.sv",
    "build/sources/rtl/xc/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.2213,
      "target_ns": 1.2213
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.2213,
      "target_ns": 1.2213
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.2213,
      "target_ns": 1.2213
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.2213,
      "target_ns": 1.2213
    }
  ],
  "reset": {
    "port": "sys_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orewa_tb",
    "files": [
      "tb/macros/fakeram7_256x256.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "build/sources/tb/orewa_ref_model.sv",
      "build/sources/tb/orewa_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=protect",
      "+test=ais",
      "+test=ppm +ppm=100",
      "+test=ppm +ppm=-100",
      "+test=rxreset",
      "+test=sysreset +seed=1",
      "+test=sysreset +seed=2",
      "+test=align",
      "+test=mframe",
      "+test=registers"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "build/sources/tb/orewa_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "orewa_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orewa_xc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
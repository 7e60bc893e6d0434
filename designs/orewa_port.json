{
  "top": "orewa_port",
  "files": [
    "build/sources/rtl/orewa_pkg.sv",
    "build/sources/rtl/common/orewa_sync2.sv",
    "build/sources/rtl/common/orewa_reset_sync.sv",
    "build/sources/rtl/common/orewa_clock_mux.sv",
    "build/sources/rtl/common/orewa_clock_gate.sv",
    "build/sources/rtl/common/orewa_ring_ram.sv",
    "build/sources/rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sys",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_div2",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_div4",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2213,
      "target_ns": 1.2213
    }
  ],
  "reset": {
    "port": "ctl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orewa_tb",
    "files": [
      "build/sources/rtl/common/orewa_clock_gate.sv",
      "build/sources/rtl/xc/*.sv",
      "tb/macros/fakeram7_256x256.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "build/sources/tb/orewa_ref_model.sv",
      "build/sources/tb/orewa_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orewa_port_func.sdc"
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
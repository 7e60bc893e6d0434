{
  "top": "orewa_port",
  "files": [
    "rtl/orewa_pkg.sv",
    "rtl/common/orewa_sync2.sv",
    "rtl/common/orewa_reset_sync.sv",
    "rtl/common/orewa_clock_mux.sv",
    "rtl/common/orewa_clock_gate.sv",
    "rtl/common/orewa_ring_ram.sv",
    "rtl/port/*.sv"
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
      "rtl/common/orewa_clock_gate.sv",
      "rtl/xc/*.sv",
      "tb/macros/fakeram7_256x256.v",
      "tb/macros/fakeram7_128x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/orewa_ref_model.sv",
      "tb/orewa_tb.sv"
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
  "model": "tb/orewa_ref_model.sv",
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
{
  "top": "voq_port",
  "files": [
    "rtl/voq_pkg.sv",
    "rtl/port_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/regfile_64x64.sv",
    "rtl/ram_64x256.sv",
    "rtl/port_ingress.sv",
    "rtl/cell_fifo.sv",
    "rtl/port_admit.sv",
    "rtl/frame_pack.sv",
    "rtl/port_regs.sv",
    "rtl/voq_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voq_port/config.mk",
    "sdc": [
      "constraints/voq_port_flow.sdc",
      "constraints/voq_port.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

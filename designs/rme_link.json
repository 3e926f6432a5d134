{
  "top": "rme_link",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/link/rme_link_fifo.sv",
    "rtl/link/rme_link_axi_slave.sv",
    "rtl/link/rme_link_request_port.sv",
    "rtl/link/rme_link_packetizer.sv",
    "rtl/link/rme_link_rrsp_queue.sv",
    "rtl/link/rme_link_flit_tx.sv",
    "rtl/link/rme_link_flit_rx.sv",
    "rtl/link/rme_rob_ram.sv",
    "rtl/link/rme_link_rob.sv",
    "rtl/link/rme_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rme_link.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "TLAtomicAutomata"
    ]
  }
}

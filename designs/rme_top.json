{
  "top": "rme_top",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/lib/rme_clock_gate.sv",
    "rtl/lib/rme_reset_sync.sv",
    "rtl/bank/rme_bank_input_queue.sv",
    "rtl/bank/rme_bank_lock_table.sv",
    "rtl/bank/rme_bank_atomic.sv",
    "rtl/bank/rme_bank_sram.sv",
    "rtl/bank/rme_bank_output_queue.sv",
    "rtl/bank/rme_bank_scheduler.sv",
    "rtl/bank/rme_bank.sv",
    "rtl/link/rme_link_fifo.sv",
    "rtl/link/rme_link_axi_slave.sv",
    "rtl/link/rme_link_request_port.sv",
    "rtl/link/rme_link_packetizer.sv",
    "rtl/link/rme_link_rrsp_queue.sv",
    "rtl/link/rme_link_flit_tx.sv",
    "rtl/link/rme_link_flit_rx.sv",
    "rtl/link/rme_rob_ram.sv",
    "rtl/link/rme_link_rob.sv",
    "rtl/link/rme_link.sv",
    "rtl/top/rme_clock_divider.sv",
    "rtl/top/rme_ingress_queue.sv",
    "rtl/top/rme_req_arbiter.sv",
    "rtl/top/rme_req_station.sv",
    "rtl/top/rme_rsp_arbiter.sv",
    "rtl/top/rme_rsp_station.sv",
    "rtl/top/rme_csr.sv",
    "rtl/top/rme_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "rme_tb",
    "files": [
      "tb/rme_tb_pkg.sv",
      "tb/rme_tb_link.sv",
      "tb/rme_tb_axi.sv",
      "tb/rme_tb_csr.sv",
      "tb/rme_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/atomic_vectors.hex",
      "tests/cases/atomic_directed.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=latency",
      "+test=reset_core,reset_stale,sweep_sockets,wrong_source,reset_pulse",
      "+test=reset_reg",
      "+test=errors",
      "+test=credits",
      "+test=dr_cases",
      "+test=lock_table",
      "+test=random +seed=1",
      "+test=vectors",
      "+test=rob_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rme_model.py",
  "macros": [
    "rme_bank",
    "rme_link",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rme_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "TLAtomicAutomata"
    ]
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}

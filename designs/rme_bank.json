{
  "top": "rme_bank",
  "files": [
    "rtl/rme_pkg.sv",
    "rtl/bank/rme_bank_input_queue.sv",
    "rtl/bank/rme_bank_lock_table.sv",
    "rtl/bank/rme_bank_atomic.sv",
    "rtl/bank/rme_bank_sram.sv",
    "rtl/bank/rme_bank_output_queue.sv",
    "rtl/bank/rme_bank_scheduler.sv",
    "rtl/bank/rme_bank.sv"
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rme_bank.func.sdc"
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

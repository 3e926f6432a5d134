--timescale 1ns/1ps
rtl/rme_pkg.sv
rtl/lib/rme_clock_gate.sv
rtl/lib/rme_reset_sync.sv
rtl/bank/rme_bank_input_queue.sv
rtl/bank/rme_bank_lock_table.sv
rtl/bank/rme_bank_atomic.sv
rtl/bank/rme_bank_sram.sv
rtl/bank/rme_bank_output_queue.sv
rtl/bank/rme_bank_scheduler.sv
rtl/bank/rme_bank.sv
rtl/link/rme_link_fifo.sv
rtl/link/rme_link_axi_slave.sv
rtl/link/rme_link_request_port.sv
rtl/link/rme_link_packetizer.sv
rtl/link/rme_link_rrsp_queue.sv
rtl/link/rme_link_flit_tx.sv
rtl/link/rme_link_flit_rx.sv
rtl/link/rme_rob_ram.sv
rtl/link/rme_link_rob.sv
rtl/link/rme_link.sv
rtl/top/rme_clock_divider.sv
rtl/top/rme_ingress_queue.sv
rtl/top/rme_req_arbiter.sv
rtl/top/rme_req_station.sv
rtl/top/rme_rsp_arbiter.sv
rtl/top/rme_rsp_station.sv
rtl/top/rme_csr.sv
rtl/top/rme_top.sv
sim/fakeram_256x64.v
sim/fakeregfile_128x64.v
sim/cells/ICGx1_ASAP7_75t_R.sv
tb/rme_tb_pkg.sv
tb/rme_tb_link.sv
tb/rme_tb_axi.sv
tb/rme_tb_csr.sv
tb/rme_tb.sv
tb/rme_tb_pair.sv

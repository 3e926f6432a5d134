// AXI5 master with per-ID response order checks.
module rme_tb_axi
  import rme_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [5:0]   axi_awatop,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  // DRIVEN SIGNALS
  axi_address_t aw_drive = '0;
  axi_beat_t w_drive = '0;
  axi_address_t ar_drive = '0;
  logic aw_valid = 1'b0;
  logic w_valid = 1'b0;
  logic ar_valid = 1'b0;
  logic b_ready = 1'b0;
  logic r_ready = 1'b0;

  assign axi_awid = aw_drive.id;
  assign axi_awaddr = aw_drive.addr;
  assign axi_awlen = aw_drive.len;
  assign axi_awsize = aw_drive.size;
  assign axi_awburst = aw_drive.burst;
  assign axi_awatop = aw_drive.atop;
  assign axi_awvalid = aw_valid;
  assign axi_wdata = w_drive.data;
  assign axi_wstrb = w_drive.strb;
  assign axi_wlast = w_drive.last;
  assign axi_wvalid = w_valid;
  assign axi_bready = b_ready;
  assign axi_arid = ar_drive.id;
  assign axi_araddr = ar_drive.addr;
  assign axi_arlen = ar_drive.len;
  assign axi_arsize = ar_drive.size;
  assign axi_arburst = ar_drive.burst;
  assign axi_arvalid = ar_valid;
  assign axi_rready = r_ready;

  int cycle = 0;
  int ar_cycle [16][$];                    // handshake cycle of single-beat reads, for latency
  bit reset_before = 1'b0;
  int since_fall = CORE_RESET_REACH;
  bit pin_before = 1'b1;

  // RESPONSE CHECKS
  function automatic void check_b();
    b_expect_t outcome;
    int id;
    id = int'(axi_bid);
    b_handshakes++;
    if (b_expect[id].size() == 0) begin
      fail($sformatf("B for ID %0d with nothing outstanding", id));
      return;
    end
    outcome = b_expect[id].pop_front();
    if (w_taken < outcome.w_mark)
      fail($sformatf("B for ID %0d before the last W beat of its burst was taken", id));
    if (axi_bresp != outcome.resp && !(outcome.may_fail && axi_bresp == RESP_SLVERR))
      fail($sformatf("B for ID %0d (sockets %b): resp %0d, expected %0d", id, outcome.sockets, axi_bresp, outcome.resp));
    if (beats_open.exists(outcome.serial)) begin
      if (beats_open[outcome.serial] != 0)
        fail($sformatf("B for ID %0d before %0d beats of its burst were answered on the link", id,
                       beats_open[outcome.serial]));
      beats_open.delete(outcome.serial);
    end
    if (axi_bresp != RESP_OKAY)
      error_beats++;
    for (int i = 0; i < outcome.words; i++)
      word_release(b_words[id].pop_front(), CHANNEL_AXI_WRITE, 1);
    b_done_cycle[id] = cycle - 1;
  endfunction

  function automatic void check_r();
    r_expect_t outcome;
    int id;
    int place;
    id = int'(axi_rid);
    r_handshakes++;
    if (r_expect[id].size() == 0) begin
      fail($sformatf("R for ID %0d with nothing outstanding", id));
      return;
    end
    outcome = r_expect[id].pop_front();
    if (outcome.may_fail && axi_rresp == RESP_SLVERR) begin
      outcome.resp = RESP_SLVERR;
      outcome.data = '0;
      outcome.check_data = 1;
    end
    place = (outcome.word >= 0) ? outcome.word : outcome.key;
    if (axi_rresp != outcome.resp)
      fail($sformatf("R for ID %0d socket %0d word %0d: resp %0d, expected %0d", id, place / WORDS, place % WORDS,
                     axi_rresp, outcome.resp));
    if (axi_rlast != outcome.last)
      fail($sformatf("R for ID %0d: last %0d, expected %0d", id, axi_rlast, outcome.last));
    if (outcome.resp != RESP_OKAY)
      error_beats++;
    if (outcome.check_data && axi_rdata !== outcome.data)
      fail($sformatf("R for ID %0d socket %0d word %0d: data %h, expected %h", id, place / WORDS, place % WORDS,
                     axi_rdata, outcome.data));
    if (outcome.key >= 0)
      word_release(outcome.key, CHANNEL_AXI_READ, 0);
    r_done_cycle[id] = cycle - 1;
    if (ar_cycle[id].size() > 0)
      axi_read_latency = cycle - 1 - ar_cycle[id].pop_front();
  endfunction

  // ENGINE
  always @(posedge clk) begin
    cycle++;
    since_fall = (pin_before && !rst_n) ? 0 : (since_fall < CORE_RESET_REACH ? since_fall + 1 : since_fall);
    pin_before = rst_n;
    if (!bench_armed) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else if (!rst_n || since_fall < CORE_RESET_REACH) begin
      // The master shares the core reset: it abandons every transaction and ignores responses.
      if (reset_before)
        axi_drop_all();
      for (int id = 0; id < 16; id++)
        ar_cycle[id].delete();
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
      reset_before = 1'b0;
    end else begin
      if (!reset_before) begin
        axi_release_cycle = cycle;
        axi_first_accept_cycle = -1;
      end
      reset_before = 1'b1;

      // handshakes of the cycle that ended
      if (aw_valid && axi_awready) begin
        void'(aw_queue.pop_front());
        aw_handshakes++;
        if (axi_first_accept_cycle < 0)
          axi_first_accept_cycle = cycle - 1;
      end
      if (w_valid && axi_wready) begin
        void'(w_queue.pop_front());
        w_taken++;
      end
      if (ar_valid && axi_arready) begin
        axi_address_t accepted;
        accepted = ar_queue.pop_front();
        ar_handshakes++;
        if (accepted.len == 0)
          ar_cycle[accepted.id].push_back(cycle - 1);
        else
          ar_cycle[accepted.id].delete();
        if (axi_first_accept_cycle < 0)
          axi_first_accept_cycle = cycle - 1;
      end
      if (b_ready && axi_bvalid)
        check_b();
      if (r_ready && axi_rvalid)
        check_r();

      // next transfers
      aw_valid <= (aw_queue.size() > 0);
      if (aw_queue.size() > 0)
        aw_drive <= aw_queue[0];
      w_valid <= (w_queue.size() > 0);
      if (w_queue.size() > 0)
        w_drive <= w_queue[0];
      ar_valid <= (ar_queue.size() > 0);
      if (ar_queue.size() > 0)
        ar_drive <= ar_queue[0];
    end
    b_ready <= (bready_percent >= 100) || (random_below(STREAM_AXI, 100) < bready_percent);
    r_ready <= (rready_percent >= 100) || (random_below(STREAM_AXI, 100) < rready_percent);
  end

endmodule

// AXI5 master of the second endpoint, with the same per-ID checks.
module rme_tb_axi_peer
  import rme_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [5:0]   axi_awatop,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  localparam int MEASURED_ID = 15;

  axi_address_t aw_drive = '0;
  axi_beat_t w_drive = '0;
  axi_address_t ar_drive = '0;
  logic aw_valid = 1'b0;
  logic w_valid = 1'b0;
  logic ar_valid = 1'b0;

  assign axi_awid = aw_drive.id;
  assign axi_awaddr = aw_drive.addr;
  assign axi_awlen = aw_drive.len;
  assign axi_awsize = aw_drive.size;
  assign axi_awburst = aw_drive.burst;
  assign axi_awatop = aw_drive.atop;
  assign axi_awvalid = aw_valid;
  assign axi_wdata = w_drive.data;
  assign axi_wstrb = w_drive.strb;
  assign axi_wlast = w_drive.last;
  assign axi_wvalid = w_valid;
  assign axi_bready = 1'b1;
  assign axi_arid = ar_drive.id;
  assign axi_araddr = ar_drive.addr;
  assign axi_arlen = ar_drive.len;
  assign axi_arsize = ar_drive.size;
  assign axi_arburst = ar_drive.burst;
  assign axi_arvalid = ar_valid;
  assign axi_rready = 1'b1;

  int cycle = 0;
  bit reset_before = 1'b0;
  int since_fall = CORE_RESET_REACH;
  bit pin_before = 1'b1;

  function automatic void check_b();
    b_expect_t outcome;
    int id;
    id = int'(axi_bid);
    peer_b_handshakes++;
    if (peer_b_expect[id].size() == 0) begin
      fail($sformatf("second endpoint: B for ID %0d with nothing outstanding", id));
      return;
    end
    outcome = peer_b_expect[id].pop_front();
    if (axi_bresp != outcome.resp && !(outcome.may_fail && axi_bresp == RESP_SLVERR))
      fail($sformatf("second endpoint: B for ID %0d: resp %0d, expected %0d", id, axi_bresp, outcome.resp));
    if (axi_bresp != RESP_OKAY)
      peer_error_beats++;
    for (int i = 0; i < outcome.words; i++)
      word_release(peer_b_words[id].pop_front(), CHANNEL_PEER_WRITE, 1);
  endfunction

  function automatic void check_r();
    r_expect_t outcome;
    int id;
    id = int'(axi_rid);
    peer_r_handshakes++;
    if (peer_r_expect[id].size() == 0) begin
      fail($sformatf("second endpoint: R for ID %0d with nothing outstanding", id));
      return;
    end
    outcome = peer_r_expect[id].pop_front();
    if (outcome.may_fail && axi_rresp == RESP_SLVERR) begin
      outcome.resp = RESP_SLVERR;
      outcome.data = '0;
      outcome.check_data = 1;
    end
    if (axi_rresp != RESP_OKAY)
      peer_error_beats++;
    if (axi_rresp != outcome.resp)
      fail($sformatf("second endpoint: R for ID %0d socket %0d word %0d: resp %0d, expected %0d", id,
                     outcome.word / WORDS, outcome.word % WORDS, axi_rresp, outcome.resp));
    if (axi_rlast != outcome.last)
      fail($sformatf("second endpoint: R for ID %0d: last %0d, expected %0d", id, axi_rlast, outcome.last));
    if (outcome.check_data && axi_rdata !== outcome.data)
      fail($sformatf("second endpoint: R for ID %0d socket %0d word %0d: data %h, expected %h", id,
                     outcome.word / WORDS, outcome.word % WORDS, axi_rdata, outcome.data));
    if (outcome.key >= 0)
      word_release(outcome.key, CHANNEL_PEER_READ, 0);
    if (id == MEASURED_ID) begin
      if (peer_r_first < 0)
        peer_r_first = cycle - 1;
      peer_r_last = cycle - 1;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    since_fall = (pin_before && !rst_n) ? 0 : (since_fall < CORE_RESET_REACH ? since_fall + 1 : since_fall);
    pin_before = rst_n;
    if (!bench_armed || !pair_mode) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
    end else if (!rst_n || since_fall < CORE_RESET_REACH) begin
      if (reset_before)
        peer_drop_all();
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      ar_valid <= 1'b0;
      reset_before = 1'b0;
    end else begin
      if (!reset_before) begin
        peer_release_cycle = cycle;
        peer_first_accept_cycle = -1;
      end
      reset_before = 1'b1;

      if (aw_valid && axi_awready) begin
        void'(peer_aw_queue.pop_front());
        if (peer_first_accept_cycle < 0)
          peer_first_accept_cycle = cycle - 1;
      end
      if (w_valid && axi_wready)
        void'(peer_w_queue.pop_front());
      if (ar_valid && axi_arready) begin
        void'(peer_ar_queue.pop_front());
        if (peer_first_accept_cycle < 0)
          peer_first_accept_cycle = cycle - 1;
      end
      if (axi_bvalid)
        check_b();
      if (axi_rvalid)
        check_r();

      aw_valid <= (peer_aw_queue.size() > 0);
      if (peer_aw_queue.size() > 0)
        aw_drive <= peer_aw_queue[0];
      w_valid <= (peer_w_queue.size() > 0);
      if (peer_w_queue.size() > 0)
        w_drive <= peer_w_queue[0];
      ar_valid <= (peer_ar_queue.size() > 0);
      if (peer_ar_queue.size() > 0)
        ar_drive <= peer_ar_queue[0];
    end
  end

endmodule

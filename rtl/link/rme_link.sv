// Link partition: AXI5 slave, request routing, flit link and reorder buffer.
module rme_link
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_joint_n,   // core and register resets both asserted
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,

  // CONFIGURATION
  input  logic               cfg_enable,
  input  logic [1:0]         cfg_socket_id,

  // FLIT RECEIVE
  input  logic               flit_rx_valid,
  input  logic               flit_rx_vc,
  input  logic [HDR_W-1:0]   flit_rx_hdr,
  input  logic [STRB_W-1:0]  flit_rx_strb,
  input  logic [DATA_W-1:0]  flit_rx_data,
  output logic [1:0]         flit_rx_credit,

  // FLIT TRANSMIT
  output logic               flit_tx_valid,
  output logic               flit_tx_vc,
  output logic [HDR_W-1:0]   flit_tx_hdr,
  output logic [STRB_W-1:0]  flit_tx_strb,
  output logic [DATA_W-1:0]  flit_tx_data,
  input  logic [1:0]         flit_tx_credit,
  output logic               flit_ready,

  // AXI WRITE ADDRESS
  input  logic [3:0]         axi_awid,
  input  logic [31:0]        axi_awaddr,
  input  logic [7:0]         axi_awlen,
  input  logic [2:0]         axi_awsize,
  input  logic [1:0]         axi_awburst,
  input  logic [5:0]         axi_awatop,
  input  logic               axi_awvalid,
  output logic               axi_awready,

  // AXI WRITE DATA
  input  logic [DATA_W-1:0]  axi_wdata,
  input  logic [STRB_W-1:0]  axi_wstrb,
  input  logic               axi_wlast,
  input  logic               axi_wvalid,
  output logic               axi_wready,

  // AXI WRITE RESPONSE
  output logic [3:0]         axi_bid,
  output logic [1:0]         axi_bresp,
  output logic               axi_bvalid,
  input  logic               axi_bready,

  // AXI READ ADDRESS
  input  logic [3:0]         axi_arid,
  input  logic [31:0]        axi_araddr,
  input  logic [7:0]         axi_arlen,
  input  logic [2:0]         axi_arsize,
  input  logic [1:0]         axi_arburst,
  input  logic               axi_arvalid,
  output logic               axi_arready,

  // AXI READ DATA
  output logic [3:0]         axi_rid,
  output logic [DATA_W-1:0]  axi_rdata,
  output logic [1:0]         axi_rresp,
  output logic               axi_rlast,
  output logic               axi_rvalid,
  input  logic               axi_rready,

  // LOCAL REQUEST PORT
  output logic               lreq_valid,
  output logic [1:0]         lreq_bank,
  output logic [ROW_W-1:0]   lreq_row,
  output logic [1:0]         lreq_cmd,
  output logic [3:0]         lreq_atop,
  output logic [1:0]         lreq_size,
  output logic [4:0]         lreq_offset,
  output logic [TAG_W-1:0]   lreq_tag,
  output logic [STRB_W-1:0]  lreq_strb,
  output logic [DATA_W-1:0]  lreq_data,
  input  logic               lreq_credit,

  // REMOTE REQUEST PORT
  output logic               rreq_valid,
  output logic [1:0]         rreq_bank,
  output logic [ROW_W-1:0]   rreq_row,
  output logic [1:0]         rreq_cmd,
  output logic [3:0]         rreq_atop,
  output logic [1:0]         rreq_size,
  output logic [4:0]         rreq_offset,
  output logic [TAG_W-1:0]   rreq_tag,
  output logic [STRB_W-1:0]  rreq_strb,
  output logic [DATA_W-1:0]  rreq_data,
  input  logic               rreq_credit,

  // LOCAL RESPONSE PORT
  input  logic               lrsp_valid,
  input  logic [TAG_W-1:0]   lrsp_tag,
  input  logic [1:0]         lrsp_status,
  input  logic [DATA_W-1:0]  lrsp_data,

  // REMOTE RESPONSE PORT
  input  logic               rrsp_valid,
  input  logic [TAG_W-1:0]   rrsp_tag,
  input  logic [1:0]         rrsp_status,
  input  logic [DATA_W-1:0]  rrsp_data,
  output logic               rrsp_credit
);

  // Scan chains are stitched after placement.
  assign scan_out = 4'b0000;

  // CONFIGURATION
  logic [1:0] socket_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      socket_id <= 2'd0;
    end else begin
      socket_id <= cfg_socket_id;
    end
  end

  // EPOCHS
  // The own epoch and the epochs learned for each socket are kept through a core-only reset
  // and cleared only by a joint one. The first cycle after a core-only reset moves the own
  // epoch on and starts the notices and the wait for every other socket.
  logic               core_reset_q;
  logic               joint_reset;                // the current or last reset was joint
  logic [EPOCH_W-1:0] own_epoch;
  logic [3:0][EPOCH_W-1:0] learned_epoch;
  logic [3:0]         waiting_socket;             // no ACK or notice from it since our reset
  logic               sweep_valid;                // a notice acts in this cycle
  logic [1:0]         sweep_socket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= 1'b0;
    end
  end

  wire reset_end = core_reset_q & rst_n;
  wire notice_start = reset_end & !joint_reset;

  always_ff @(posedge clk) begin
    if (!rst_joint_n) begin
      joint_reset <= 1'b1;
      own_epoch <= '0;
    end else if (reset_end) begin
      joint_reset <= 1'b0;
      if (!joint_reset) begin
        own_epoch <= own_epoch + 1'b1;
      end
    end
  end

  // RESPONSE INPUT REGISTERS
  // These flops capture the response lanes, which cross the die in one cycle and reach the
  // pins late, so only the valid flops have a gate ahead of them. The valid flops are reset:
  // a reset of one cycle ends at the edge that loads them, while the top's response station
  // may still hold a grant taken before the reset, and that answer must not enter.
  logic               lrsp_input_valid;
  logic [ROB_W-1:0]   lrsp_input_tag;
  logic [1:0]         lrsp_input_status;
  logic [DATA_W-1:0]  lrsp_input_data;
  logic               rrsp_input_valid;
  logic [TAG_W-1:0]   rrsp_input_tag;
  logic [1:0]         rrsp_input_status;
  logic [DATA_W-1:0]  rrsp_input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrsp_input_valid <= 1'b0;
      rrsp_input_valid <= 1'b0;
    end else begin
      lrsp_input_valid <= lrsp_valid;
      rrsp_input_valid <= rrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    lrsp_input_tag <= lrsp_tag[ROB_W-1:0];
    lrsp_input_status <= lrsp_status;
    lrsp_input_data <= lrsp_data;
    rrsp_input_tag <= rrsp_tag;
    rrsp_input_status <= rrsp_status;
    rrsp_input_data <= rrsp_data;
  end

  // AXI FRONT END
  logic               beat_valid;
  logic               beat_take;
  logic [1:0]         beat_cmd;
  logic [3:0]         beat_atop;
  logic [1:0]         beat_size;
  logic [4:0]         beat_offset;
  logic [INDEX_W-1:0] beat_index;
  logic [1:0]         beat_socket;
  logic [1:0]         beat_socket_copy;
  logic [STRB_W-1:0]  beat_strb;
  logic [DATA_W-1:0]  beat_data;
  logic [3:0]         beat_id;
  logic               beat_last;
  logic               beat_has_r;
  logic               beat_has_b;
  logic [1:0]         beat_error;

  rme_link_axi_slave u_axi_slave (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awatop       (axi_awatop),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_cmd         (beat_cmd),
    .beat_atop        (beat_atop),
    .beat_size        (beat_size),
    .beat_offset      (beat_offset),
    .beat_index       (beat_index),
    .beat_socket      (beat_socket),
    .beat_socket_copy (beat_socket_copy),
    .beat_strb        (beat_strb),
    .beat_data        (beat_data),
    .beat_id          (beat_id),
    .beat_last        (beat_last),
    .beat_has_r       (beat_has_r),
    .beat_has_b       (beat_has_b),
    .beat_error       (beat_error)
  );

  // ISSUE
  // Every beat takes a reorder buffer entry. A beat answered with an error goes no further,
  // the others go to the local request port or to the packetizer.
  logic             rob_ready;
  logic [ROB_W-1:0] rob_index;
  logic             local_ready;
  logic             packet_ready;

  wire beat_access = beat_error == RESP_OKAY;
  wire beat_local = beat_socket == socket_id;
  wire beat_waits = waiting_socket[beat_socket] | (sweep_valid & (beat_socket == sweep_socket));
  wire target_ready = !beat_access | (beat_local ? local_ready : packet_ready & !beat_waits);

  assign beat_take = beat_valid & rob_ready & target_ready;

  wire local_push = beat_take & beat_access & beat_local;
  wire packet_push = beat_take & beat_access & !beat_local;

  // LOCAL REQUESTS
  rme_link_request_port u_lreq_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (local_push),
    .push_bank   (bank_of(beat_index)),
    .push_row    (row_of(beat_index)),
    .push_cmd    (beat_cmd),
    .push_atop   (beat_atop),
    .push_size   (beat_size),
    .push_offset (beat_offset),
    .push_tag    ({socket_id, rob_index}),
    .push_strb   (beat_strb),
    .push_data   (beat_data),
    .ready       (local_ready),
    .port_valid  (lreq_valid),
    .port_bank   (lreq_bank),
    .port_row    (lreq_row),
    .port_cmd    (lreq_cmd),
    .port_atop   (lreq_atop),
    .port_size   (lreq_size),
    .port_offset (lreq_offset),
    .port_tag    (lreq_tag),
    .port_strb   (lreq_strb),
    .port_data   (lreq_data),
    .port_credit (lreq_credit)
  );

  // REQUEST PACKETS
  logic              request_packet_valid;
  logic [HDR_W-1:0]  request_packet_hdr;
  logic [STRB_W-1:0] request_packet_strb;
  logic [DATA_W-1:0] request_packet_data;
  logic              request_packet_zero;
  logic              request_packet_take;
  logic              notice_due;

  rme_link_packetizer u_packetizer (
    .clk              (clk),
    .rst_n            (rst_n),
    .notice_start     (notice_start),
    .notice_reply     (sweep_valid),
    .notice_reply_socket (sweep_socket),
    .socket_id        (socket_id),
    .own_epoch        (own_epoch),
    .notice_due       (notice_due),
    .push             (packet_push),
    .push_cmd         (beat_cmd),
    .push_atop        (beat_atop),
    .push_size        (beat_size),
    .push_offset      (beat_offset),
    .push_index       (beat_index),
    .push_destination (beat_socket),
    .push_source      (socket_id),
    .push_tag         (rob_index),
    .push_epoch       (learned_epoch[beat_socket]),
    .push_strb        (beat_strb),
    .push_data        (beat_data),
    .ready            (packet_ready),
    .packet_valid     (request_packet_valid),
    .packet_hdr       (request_packet_hdr),
    .packet_strb      (request_packet_strb),
    .packet_data      (request_packet_data),
    .packet_zero      (request_packet_zero),
    .packet_take      (request_packet_take)
  );

  // RESPONSE PACKETS
  logic               response_packet_valid;
  logic [HDR_W-1:0]   response_packet_hdr;
  logic [DATA_W-1:0]  response_packet_data;
  logic               response_packet_zero;
  logic               response_packet_take;
  logic               answer_take;
  logic               ack_valid;
  logic [1:0]         notice_source;
  logic [EPOCH_W-1:0] notice_epoch;

  rme_link_rrsp_queue u_rrsp_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .socket_id        (socket_id),
    .own_epoch        (own_epoch),
    .ack_valid        (ack_valid),
    .ack_destination  (notice_source),
    .ack_notice_epoch (notice_epoch),
    .input_valid      (rrsp_input_valid),
    .input_tag        (rrsp_input_tag),
    .input_status     (rrsp_input_status),
    .input_data       (rrsp_input_data),
    .rrsp_credit      (rrsp_credit),
    .packet_valid     (response_packet_valid),
    .packet_hdr       (response_packet_hdr),
    .packet_data      (response_packet_data),
    .packet_zero      (response_packet_zero),
    .packet_take      (response_packet_take),
    .answer_take      (answer_take)
  );

  // FLIT TRANSMIT
  rme_link_flit_tx u_flit_tx (
    .clk            (clk),
    .rst_n          (rst_n),
    .flit_tx_valid  (flit_tx_valid),
    .flit_tx_vc     (flit_tx_vc),
    .flit_tx_hdr    (flit_tx_hdr),
    .flit_tx_strb   (flit_tx_strb),
    .flit_tx_data   (flit_tx_data),
    .flit_tx_credit (flit_tx_credit),
    .request_valid  (request_packet_valid),
    .request_hdr    (request_packet_hdr),
    .request_strb   (request_packet_strb),
    .request_data   (request_packet_data),
    .request_zero   (request_packet_zero),
    .request_take   (request_packet_take),
    .response_valid (response_packet_valid),
    .response_hdr   (response_packet_hdr),
    .response_data  (response_packet_data),
    .response_zero  (response_packet_zero),
    .response_take  (response_packet_take)
  );

  // FLIT RECEIVE
  logic               remote_request_valid;
  logic               remote_request_take;
  logic [1:0]         remote_request_cmd;
  logic [3:0]         remote_request_atop;
  logic [1:0]         remote_request_size;
  logic [4:0]         remote_request_offset;
  logic [INDEX_W-1:0] remote_request_index;
  logic [TAG_W-1:0]   remote_request_tag;
  logic [STRB_W-1:0]  remote_request_strb;
  logic [DATA_W-1:0]  remote_request_data;
  logic [EPOCH_W-1:0] remote_request_epoch;
  logic               remote_response_valid;
  logic               remote_response_take;
  logic [ROB_W-1:0]   remote_response_tag;
  logic [1:0]         remote_response_status;
  logic [DATA_W-1:0]  remote_response_data;
  logic               remote_response_fill;
  logic [1:0]         remote_response_source;
  logic [EPOCH_W-1:0] remote_response_epoch;
  logic               remote_response_ack;

  rme_link_flit_rx u_flit_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .own_epoch        (own_epoch),
    .learned_epoch    (learned_epoch),
    .waiting_socket   (waiting_socket),
    .stale_valid      (sweep_valid),
    .stale_socket     (sweep_socket),
    .flit_rx_valid    (flit_rx_valid),
    .flit_rx_vc       (flit_rx_vc),
    .flit_rx_hdr      (flit_rx_hdr),
    .flit_rx_strb     (flit_rx_strb),
    .flit_rx_data     (flit_rx_data),
    .flit_rx_credit   (flit_rx_credit),
    .flit_ready       (flit_ready),
    .request_valid    (remote_request_valid),
    .request_take     (remote_request_take),
    .request_cmd      (remote_request_cmd),
    .request_atop     (remote_request_atop),
    .request_size     (remote_request_size),
    .request_offset   (remote_request_offset),
    .request_index    (remote_request_index),
    .request_tag      (remote_request_tag),
    .request_strb     (remote_request_strb),
    .request_data     (remote_request_data),
    .request_epoch    (remote_request_epoch),
    .response_valid   (remote_response_valid),
    .response_take    (remote_response_take),
    .response_tag     (remote_response_tag),
    .response_status  (remote_response_status),
    .response_data    (remote_response_data),
    .response_fill    (remote_response_fill),
    .response_source  (remote_response_source),
    .response_epoch   (remote_response_epoch),
    .response_ack     (remote_response_ack)
  );

  // REMOTE REQUESTS
  // The head of the request buffer enters the remote request path, or is a notice from
  // another socket and stays until its ACK has left.
  logic       remote_port_ready;
  logic       notice_busy;                        // the notice at the head is being answered
  logic [6:0] remote_in_flight;                   // taken and not yet answered

  wire request_notice = remote_request_cmd == CMD_NOTICE;
  wire remote_push = remote_request_valid & !request_notice & remote_port_ready;
  wire notice_arrival = remote_request_valid & request_notice & !notice_busy;
  wire ack_take = response_packet_take & ack_valid;

  assign notice_source = remote_request_tag[TAG_W-1 -: 2];
  assign notice_epoch = remote_request_epoch;
  assign remote_request_take = remote_push | ack_take;

  // A request is counted a cycle after it is taken, from a register of its own to keep the
  // count off the head's path and the port's. A notice behind it reaches the head a cycle
  // later at the earliest, so the count already holds the request when the notice looks.
  // The count stays below 80 (the ingress queue, each bank's input queue, lock table and
  // lane R slots, and the response queue), so seven bits hold it.
  logic remote_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_pushed <= 1'b0;
      remote_in_flight <= '0;
    end else begin
      remote_pushed <= remote_push;
      remote_in_flight <= remote_in_flight + 7'(remote_pushed) - 7'(answer_take);
    end
  end

  // NOTICE HANDLING
  // A notice with a new epoch acts from registers in the cycle after it reaches the head. In
  // that cycle the entries waiting for its sender are completed, its epoch is recorded, the
  // wait for the sender ends, the sender's buffered responses are refused and no beat to the
  // sender is issued. So every beat to the sender carries either the old epoch and is swept,
  // or the new one. The sender also gets a notice of ours, since it may have missed the last
  // one. A notice whose epoch we know already (an answer to ours, or a repeat) does none of
  // this, because every entry waiting for its sender was issued with that epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_busy <= 1'b0;
      ack_valid <= 1'b0;
      sweep_valid <= 1'b0;
    end else begin
      if (notice_arrival) begin
        notice_busy <= 1'b1;
      end else if (ack_take) begin
        notice_busy <= 1'b0;
      end
      if (ack_take) begin
        ack_valid <= 1'b0;
      end else if (notice_busy & (remote_in_flight == '0)) begin
        ack_valid <= 1'b1;
      end
      sweep_valid <= notice_arrival & (notice_epoch != learned_epoch[notice_source]);
    end
  end

  always_ff @(posedge clk) begin
    if (notice_arrival) begin
      sweep_socket <= notice_source;
    end
  end

  rme_link_request_port u_rreq_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (remote_push),
    .push_bank   (bank_of(remote_request_index)),
    .push_row    (row_of(remote_request_index)),
    .push_cmd    (remote_request_cmd),
    .push_atop   (remote_request_atop),
    .push_size   (remote_request_size),
    .push_offset (remote_request_offset),
    .push_tag    (remote_request_tag),
    .push_strb   (remote_request_strb),
    .push_data   (remote_request_data),
    .ready       (remote_port_ready),
    .port_valid  (rreq_valid),
    .port_bank   (rreq_bank),
    .port_row    (rreq_row),
    .port_cmd    (rreq_cmd),
    .port_atop   (rreq_atop),
    .port_size   (rreq_size),
    .port_offset (rreq_offset),
    .port_tag    (rreq_tag),
    .port_strb   (rreq_strb),
    .port_data   (rreq_data),
    .port_credit (rreq_credit)
  );

  // RESPONSES FROM OTHER SOCKETS
  // A response fills only from a socket we no longer wait for and with the epoch learned for
  // it. An ACK to our latest notice ends the wait for its sender but sets no epoch: only a
  // notice does, because an ACK can overtake an older notice of its sender on the other
  // channel. One that comes after a notice from the sender has ended the wait is dropped.
  wire [1:0] responder = remote_response_source;
  wire       ack_arrival = remote_response_take & remote_response_ack & waiting_socket[responder];

  // The notice is still at the head when it acts, as it leaves only with its ACK.
  always_ff @(posedge clk) begin
    if (!rst_joint_n) begin
      for (int socket = 0; socket < 4; socket++) begin
        learned_epoch[socket] <= '0;
      end
    end else begin
      for (int socket = 0; socket < 4; socket++) begin
        if (sweep_valid & (sweep_socket == 2'(socket))) begin
          learned_epoch[socket] <= notice_epoch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_socket <= 4'b0000;
    end else if (notice_start) begin
      waiting_socket <= 4'b1111;
    end else begin
      for (int socket = 0; socket < 4; socket++) begin
        if ((sweep_valid & (sweep_socket == 2'(socket))) | (ack_arrival & (responder == 2'(socket)))) begin
          waiting_socket[socket] <= 1'b0;
        end
      end
    end
  end

  // REORDER BUFFER
  rme_link_rob u_rob (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc_valid   (beat_take),
    .alloc_id      (beat_id),
    .alloc_last    (beat_last),
    .alloc_has_r   (beat_has_r),
    .alloc_has_b   (beat_has_b),
    .alloc_error   (beat_error),
    .alloc_socket  (beat_socket_copy),
    .alloc_ready   (rob_ready),
    .alloc_index   (rob_index),
    .local_valid   (lrsp_input_valid),
    .local_tag     (lrsp_input_tag),
    .local_status  (lrsp_input_status),
    .local_data    (lrsp_input_data),
    .remote_valid  (remote_response_valid),
    .remote_fill   (remote_response_fill),
    .remote_source (remote_response_source),
    .remote_tag    (remote_response_tag),
    .remote_status (remote_response_status),
    .remote_data   (remote_response_data),
    .remote_take   (remote_response_take),
    .sweep_valid   (sweep_valid),
    .sweep_socket  (sweep_socket),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  // CHECKS
`ifndef SYNTHESIS
  // The checks count from the first reset of four edges or more. From a
  // random start the reset registers can read low for up to three edges, and
  // high again, before the reset input reaches them, with undefined state.
  int unsigned reset_edges;
  logic reset_seen;
  initial begin
    reset_edges = 0;
    reset_seen = 1'b0;
  end
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_edges <= 0;
    end
  end

  request_to_waited_socket: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(packet_push && (waiting_socket[beat_socket] || (sweep_valid && beat_socket == sweep_socket))));
  beat_ahead_of_notice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(request_packet_take && notice_due && request_packet_hdr[1:0] != CMD_NOTICE));
  ack_before_answers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(ack_take && remote_in_flight != '0));
  request_behind_notice: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(remote_push && notice_busy));
  in_flight_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(answer_take && remote_in_flight == '0));
  in_flight_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    remote_in_flight != '1);
`endif

endmodule

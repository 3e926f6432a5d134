// Flit receive: per-VC buffers with the epoch checks, credit return and depacketizer.
module rme_link_flit_rx
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // EPOCHS
  input  logic [EPOCH_W-1:0]      own_epoch,
  input  logic [3:0][EPOCH_W-1:0] learned_epoch,
  input  logic [3:0]              waiting_socket,
  input  logic                    stale_valid,     // a notice moves a learned epoch on
  input  logic [1:0]              stale_socket,

  // LINK
  input  logic               flit_rx_valid,
  input  logic               flit_rx_vc,
  input  logic [HDR_W-1:0]   flit_rx_hdr,
  input  logic [STRB_W-1:0]  flit_rx_strb,
  input  logic [DATA_W-1:0]  flit_rx_data,
  output logic [1:0]         flit_rx_credit,
  output logic               flit_ready,

  // REQUEST PACKETS
  output logic               request_valid,
  input  logic               request_take,
  output logic [1:0]         request_cmd,
  output logic [3:0]         request_atop,
  output logic [1:0]         request_size,
  output logic [4:0]         request_offset,
  output logic [INDEX_W-1:0] request_index,
  output logic [TAG_W-1:0]   request_tag,
  output logic [STRB_W-1:0]  request_strb,
  output logic [DATA_W-1:0]  request_data,
  output logic [EPOCH_W-1:0] request_epoch,   // of a notice

  // RESPONSE PACKETS
  output logic               response_valid,
  input  logic               response_take,
  output logic [ROB_W-1:0]   response_tag,
  output logic [1:0]         response_status,
  output logic [DATA_W-1:0]  response_data,
  output logic               response_fill,   // from a socket we know, in its learned epoch
  output logic [1:0]         response_source,
  output logic [EPOCH_W-1:0] response_epoch,
  output logic               response_ack
);

  localparam int REQUEST_W = 2 + 4 + 2 + 5 + INDEX_W + TAG_W + STRB_W + DATA_W;
  localparam int RESPONSE_W = ROB_W + 2 + DATA_W;
  localparam int COUNT_W = $clog2(RX_DEPTH + 1);
  localparam int POINTER_W = $clog2(RX_DEPTH);

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_ready <= 1'b0;
    end else begin
      flit_ready <= 1'b1;
    end
  end

  // INPUT REGISTER
  // A flit is taken only while flit_ready is high, so nothing sent around a reset is kept.
  logic              input_valid;
  logic              input_vc;
  logic [HDR_W-1:0]  input_hdr;
  logic [STRB_W-1:0] input_strb;
  logic [DATA_W-1:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= flit_rx_valid & flit_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_rx_valid) begin
      input_vc <= flit_rx_vc;
      input_hdr <= flit_rx_hdr;
      input_strb <= flit_rx_strb;
      input_data <= flit_rx_data;
    end
  end

  // REQUEST BUFFER
  logic [REQUEST_W-1:0] request_head;
  logic [COUNT_W-1:0]   request_count;

  wire [1:0]         input_cmd = input_hdr[1:0];
  wire [3:0]         input_atop = input_hdr[5:2];
  wire [1:0]         input_size = input_hdr[7:6];
  wire [4:0]         input_offset = input_hdr[12:8];
  wire [INDEX_W-1:0] input_index = input_hdr[22:13];
  wire [1:0]         input_source = input_hdr[26:25];
  wire [ROB_W-1:0]   input_request_tag = input_hdr[33:27];
  wire [EPOCH_W-1:0] input_epoch = input_hdr[39:37];
  wire               input_notice = input_cmd == CMD_NOTICE;

  // The own epoch moves only at the end of a core reset, before any flit is taken, so the
  // epoch checks are made once, in the input register. A request of another epoch is
  // dropped there and its credit returned. A notice has no tag, so its epoch is kept in the
  // tag's place.
  wire request_in = input_valid & (input_vc == VC_REQ);
  wire request_dropped = request_in & !input_notice & (input_epoch != own_epoch);
  wire [ROB_W-1:0] input_request_id = input_notice ? ROB_W'(input_epoch) : input_request_tag;

  rme_link_fifo #(.WIDTH(REQUEST_W), .DEPTH(RX_DEPTH)) u_request_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (request_in & !request_dropped),
    .push_data ({input_cmd, input_atop, input_size, input_offset, input_index,
                 input_source, input_request_id, input_strb, input_data}),
    .pop       (request_take),
    .head      (request_head),
    .not_empty (request_valid),
    .count     (request_count)
  );

  assign {request_cmd, request_atop, request_size, request_offset, request_index,
          request_tag, request_strb, request_data} = request_head;
  assign request_epoch = request_tag[EPOCH_W-1:0];

  // RESPONSE BUFFER
  // Built here rather than from rme_link_fifo, because the check below keeps a bit per
  // entry that a notice clears in place, under the buffer's own pointers.
  logic [RESPONSE_W-1:0] response_entries [RX_DEPTH];
  logic [POINTER_W-1:0]  response_write;
  logic [POINTER_W-1:0]  response_read;
  logic [COUNT_W-1:0]    response_count;

  wire [1:0]         input_status = input_hdr[1:0];
  wire [ROB_W-1:0]   input_response_tag = input_hdr[10:4];
  wire [1:0]         input_responder = input_hdr[12:11];
  wire [EPOCH_W-1:0] input_responder_epoch = input_hdr[15:13];
  wire               input_ack = input_hdr[16];

  // An ACK to an earlier notice of ours is dropped in the input register.
  wire response_in = input_valid & (input_vc == VC_RSP);
  wire response_dropped = response_in & input_ack & (input_hdr[19:17] != own_epoch);
  wire response_push = response_in & !response_dropped;

  wire [COUNT_W-1:0] response_count_next = response_count + COUNT_W'(response_push) - COUNT_W'(response_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
      response_valid <= 1'b0;
    end else begin
      if (response_push) begin
        response_write <= response_write + POINTER_W'(1);
      end
      if (response_take) begin
        response_read <= response_read + POINTER_W'(1);
      end
      response_count <= response_count_next;
      response_valid <= response_count_next != '0;
    end
  end

  // An ACK has no tag, so its epoch is kept in the tag's place.
  wire [ROB_W-1:0] input_response_id = input_ack ? ROB_W'(input_responder_epoch) : input_response_tag;

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_entries[response_write] <= {input_response_id, input_status, input_data};
    end
  end

  assign {response_tag, response_status, response_data} = response_entries[response_read];
  assign response_epoch = response_tag[EPOCH_W-1:0];

  // RESPONSE CHECK
  // A response is checked against the epochs on its way into the buffer, and the result is
  // kept with its source and kind. This keeps the check off the path from the head to the
  // reorder buffer's write enable. A notice that moves a socket's learned epoch on clears
  // the result of every response from that socket still buffered, also of one entering in
  // that cycle. A response that enters while we wait for its sender was sent before the
  // sender's ACK or notice, so it stays refused.
  logic [1:0]          check_source [RX_DEPTH];
  logic [RX_DEPTH-1:0] check_ack;
  logic [RX_DEPTH-1:0] check_known;

  wire input_known = !input_ack & !waiting_socket[input_responder]
                   & (input_responder_epoch == learned_epoch[input_responder])
                   & !(stale_valid & (stale_socket == input_responder));

  always_ff @(posedge clk) begin
    if (response_push) begin
      check_source[response_write] <= input_responder;
      check_ack[response_write] <= input_ack;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RX_DEPTH; entry++) begin
      if (response_push & (response_write == POINTER_W'(entry))) begin
        check_known[entry] <= input_known;
      end else if (stale_valid & (check_source[entry] == stale_socket)) begin
        check_known[entry] <= 1'b0;
      end
    end
  end

  assign response_fill = check_known[response_read];
  assign response_ack = check_ack[response_read];
  assign response_source = check_source[response_read];

  // CREDIT RETURN
  // Each counter starts at the buffer depth, so the full count is returned, one pulse a
  // cycle, from the cycle after flit_ready rises.
  logic [COUNT_W-1:0] request_owed;
  logic [COUNT_W-1:0] response_owed;

  wire request_pulse = flit_ready & (request_owed != '0);
  wire response_pulse = flit_ready & (response_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_owed <= COUNT_W'(RX_DEPTH);
      response_owed <= COUNT_W'(RX_DEPTH);
      flit_rx_credit <= 2'b00;
    end else begin
      request_owed <= request_owed + COUNT_W'(request_take) + COUNT_W'(request_dropped)
                    - COUNT_W'(request_pulse);
      response_owed <= response_owed + COUNT_W'(response_take) + COUNT_W'(response_dropped)
                     - COUNT_W'(response_pulse);
      flit_rx_credit[VC_REQ] <= request_pulse;
      flit_rx_credit[VC_RSP] <= response_pulse;
    end
  end

endmodule

// Flit receive: per-VC buffers, credit return and depacketizer.
module rme_link_flit_rx
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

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

  // RESPONSE PACKETS
  output logic               response_valid,
  input  logic               response_take,
  output logic [ROB_W-1:0]   response_tag,
  output logic [1:0]         response_status,
  output logic [DATA_W-1:0]  response_data
);

  localparam int REQUEST_W = 2 + 4 + 2 + 5 + INDEX_W + TAG_W + STRB_W + DATA_W;
  localparam int RESPONSE_W = ROB_W + 2 + DATA_W;
  localparam int COUNT_W = $clog2(RX_DEPTH + 1);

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

  rme_link_fifo #(.WIDTH(REQUEST_W), .DEPTH(RX_DEPTH)) u_request_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid & (input_vc == VC_REQ)),
    .push_data ({input_cmd, input_atop, input_size, input_offset, input_index,
                 input_source, input_request_tag, input_strb, input_data}),
    .pop       (request_take),
    .head      (request_head),
    .not_empty (request_valid),
    .count     (request_count)
  );

  assign {request_cmd, request_atop, request_size, request_offset, request_index,
          request_tag, request_strb, request_data} = request_head;

  // RESPONSE BUFFER
  logic [RESPONSE_W-1:0] response_head;
  logic [COUNT_W-1:0]    response_count;

  wire [1:0]       input_status = input_hdr[1:0];
  wire [ROB_W-1:0] input_response_tag = input_hdr[10:4];

  rme_link_fifo #(.WIDTH(RESPONSE_W), .DEPTH(RX_DEPTH)) u_response_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (input_valid & (input_vc == VC_RSP)),
    .push_data ({input_response_tag, input_status, input_data}),
    .pop       (response_take),
    .head      (response_head),
    .not_empty (response_valid),
    .count     (response_count)
  );

  assign {response_tag, response_status, response_data} = response_head;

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
      request_owed <= request_owed + COUNT_W'(request_take) - COUNT_W'(request_pulse);
      response_owed <= response_owed + COUNT_W'(response_take) - COUNT_W'(response_pulse);
      flit_rx_credit[VC_REQ] <= request_pulse;
      flit_rx_credit[VC_RSP] <= response_pulse;
    end
  end

endmodule

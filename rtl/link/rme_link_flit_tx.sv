// Flit transmit: request and response virtual channels, each under its own credits.
module rme_link_flit_tx
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // LINK
  output logic               flit_tx_valid,
  output logic               flit_tx_vc,
  output logic [HDR_W-1:0]   flit_tx_hdr,
  output logic [STRB_W-1:0]  flit_tx_strb,
  output logic [DATA_W-1:0]  flit_tx_data,
  input  logic [1:0]         flit_tx_credit,

  // REQUEST VC
  input  logic               request_valid,
  input  logic [HDR_W-1:0]   request_hdr,
  input  logic [STRB_W-1:0]  request_strb,
  input  logic [DATA_W-1:0]  request_data,
  input  logic               request_zero,    // a notice, sent with zero strobes and data
  output logic               request_take,

  // RESPONSE VC
  input  logic               response_valid,
  input  logic [HDR_W-1:0]   response_hdr,
  input  logic [DATA_W-1:0]  response_data,
  input  logic               response_zero,   // an ACK, sent with zero data
  output logic               response_take
);

  // CREDITS
  // Both counts are zero after reset; the link controller returns its buffer count by
  // pulses once it sees flit_ready high. The controller's depth is not fixed, so the
  // counters hold up to 255.
  logic [1:0] credit_returned;
  logic [7:0] request_credits;
  logic [7:0] response_credits;

  wire request_credit_ok = (request_credits != 8'd0) | credit_returned[VC_REQ];
  wire response_credit_ok = (response_credits != 8'd0) | credit_returned[VC_RSP];

  // Responses have priority, so they never wait for requests.
  assign response_take = response_valid & response_credit_ok;
  assign request_take = request_valid & request_credit_ok & !response_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 2'b00;
      request_credits <= 8'd0;
      response_credits <= 8'd0;
      flit_tx_valid <= 1'b0;
    end else begin
      credit_returned <= flit_tx_credit;
      request_credits <= request_credits + 8'(credit_returned[VC_REQ]) - 8'(request_take);
      response_credits <= response_credits + 8'(credit_returned[VC_RSP]) - 8'(response_take);
      flit_tx_valid <= request_take | response_take;
    end
  end

  // FLIT REGISTER
  // A notice or an ACK loads zero strobes and data.
  wire response_load = response_take & !response_zero;
  wire request_load = request_take & !request_zero;

  always_ff @(posedge clk) begin
    if (response_take | request_take) begin
      flit_tx_vc <= response_take ? VC_RSP : VC_REQ;
      flit_tx_hdr <= response_take ? response_hdr : request_hdr;
      flit_tx_strb <= request_strb & {STRB_W{request_load}};
      flit_tx_data <= (response_data & {DATA_W{response_load}}) | (request_data & {DATA_W{request_load}});
    end
  end

endmodule

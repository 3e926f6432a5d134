// Request port to the top's ingress queue, sent under the queue's credits.
module rme_link_request_port
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // REQUESTS IN
  input  logic               push,
  input  logic [1:0]         push_bank,
  input  logic [ROW_W-1:0]   push_row,
  input  logic [1:0]         push_cmd,
  input  logic [3:0]         push_atop,
  input  logic [1:0]         push_size,
  input  logic [4:0]         push_offset,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic [STRB_W-1:0]  push_strb,
  input  logic [DATA_W-1:0]  push_data,
  output logic               ready,

  // PORT
  output logic               port_valid,
  output logic [1:0]         port_bank,
  output logic [ROW_W-1:0]   port_row,
  output logic [1:0]         port_cmd,
  output logic [3:0]         port_atop,
  output logic [1:0]         port_size,
  output logic [4:0]         port_offset,
  output logic [TAG_W-1:0]   port_tag,
  output logic [STRB_W-1:0]  port_strb,
  output logic [DATA_W-1:0]  port_data,
  input  logic               port_credit
);

  // CREDITS
  // The returned pulse is registered at the port and counted in the same cycle, which keeps
  // the loop within the ingress queue's depth.
  logic [2:0] credits;
  logic       credit_returned;

  assign ready = (credits != 3'd0) | credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(INGRESS_DEPTH);
      credit_returned <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      credits <= credits + 3'(credit_returned) - 3'(push);
      credit_returned <= port_credit;
      port_valid <= push;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (push) begin
      port_bank <= push_bank;
      port_row <= push_row;
      port_cmd <= push_cmd;
      port_atop <= push_atop;
      port_size <= push_size;
      port_offset <= push_offset;
      port_tag <= push_tag;
      port_strb <= push_strb;
      port_data <= push_data;
    end
  end

endmodule

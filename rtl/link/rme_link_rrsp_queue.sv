// Remote response queue: bank responses to remote requesters, turned into response packets.
module rme_link_rrsp_queue
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // RESPONSE PORT
  input  logic               rrsp_valid,
  input  logic [TAG_W-1:0]   rrsp_tag,
  input  logic [1:0]         rrsp_status,
  input  logic [DATA_W-1:0]  rrsp_data,
  output logic               rrsp_credit,

  // PACKETS OUT
  output logic               packet_valid,
  output logic [HDR_W-1:0]   packet_hdr,
  output logic [DATA_W-1:0]  packet_data,
  input  logic               packet_take
);

  localparam int ENTRY_W = TAG_W + 2 + DATA_W;

  logic [ENTRY_W-1:0]            head;
  logic [$clog2(RRSP_DEPTH+1)-1:0] count;

  // The queue entries are the port's capture registers, so a response reaches the transmit
  // stage in the cycle after it arrives when the queue is empty.
  rme_link_fifo #(.WIDTH(ENTRY_W), .DEPTH(RRSP_DEPTH)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rrsp_valid),
    .push_data ({rrsp_tag, rrsp_status, rrsp_data}),
    .pop       (packet_take),
    .head      (head),
    .not_empty (packet_valid),
    .count     (count)
  );

  // RESPONSE HEADER
  wire [TAG_W-1:0] head_tag = head[ENTRY_W-1 -: TAG_W];
  wire [1:0]       head_status = head[DATA_W +: 2];

  assign packet_hdr = {29'd0, head_tag[ROB_W-1:0], head_tag[TAG_W-1 -: 2], head_status};
  assign packet_data = head[DATA_W-1:0];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrsp_credit <= 1'b0;
    end else begin
      rrsp_credit <= packet_take;
    end
  end

endmodule

// Remote response queue: bank responses and ACKs to remote sockets, as response packets.
module rme_link_rrsp_queue
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         socket_id,
  input  logic [EPOCH_W-1:0] own_epoch,

  // ACK
  input  logic               ack_valid,
  input  logic [1:0]         ack_destination,
  input  logic [EPOCH_W-1:0] ack_notice_epoch,

  // RESPONSES FROM THE PIN REGISTER
  input  logic               input_valid,
  input  logic [TAG_W-1:0]   input_tag,
  input  logic [1:0]         input_status,
  input  logic [DATA_W-1:0]  input_data,
  output logic               rrsp_credit,

  // PACKETS OUT
  output logic               packet_valid,
  output logic [HDR_W-1:0]   packet_hdr,
  output logic [DATA_W-1:0]  packet_data,
  output logic               packet_zero,
  input  logic               packet_take,
  output logic               answer_take
);

  localparam int ENTRY_W = TAG_W + 2 + DATA_W;
  localparam int COUNT_W = $clog2(RRSP_DEPTH + 1);

  logic [ENTRY_W-1:0] head;
  logic               stored;
  logic [COUNT_W-1:0] count;

  // BYPASS
  // The pin register is the capture stage of the lane. A response goes from it straight to
  // the transmitter when the queue is empty, so the queue adds no latency, and is stored
  // only when it can't leave at once.
  wire [ENTRY_W-1:0] arriving = {input_tag, input_status, input_data};
  wire [ENTRY_W-1:0] offered = stored ? head : arriving;

  // An ACK is raised only after every answer ahead of it has left, and it goes first.
  assign packet_valid = ack_valid | stored | input_valid;
  assign answer_take = packet_take & !ack_valid;

  wire push = input_valid & (stored | !answer_take);
  wire pop = stored & answer_take;

  rme_link_fifo #(.WIDTH(ENTRY_W), .DEPTH(RRSP_DEPTH)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (arriving),
    .pop       (pop),
    .head      (head),
    .not_empty (stored),
    .count     (count)
  );

  // RESPONSE HEADER
  wire [TAG_W-1:0] offered_tag = offered[ENTRY_W-1 -: TAG_W];
  wire [1:0]       offered_status = offered[DATA_W +: 2];

  wire [HDR_W-1:0] answer_hdr = {20'd0, EPOCH_W'(0), 1'b0, own_epoch, socket_id, offered_tag[ROB_W-1:0],
                                 offered_tag[TAG_W-1 -: 2], offered_status};
  wire [HDR_W-1:0] ack_hdr = {20'd0, ack_notice_epoch, 1'b1, own_epoch, socket_id, ROB_W'(0),
                              ack_destination, RESP_OKAY};

  assign packet_hdr = ack_valid ? ack_hdr : answer_hdr;
  assign packet_data = offered[DATA_W-1:0];
  assign packet_zero = ack_valid;

  // CREDIT RETURN
  // One pulse per response that leaves, from the queue head or by the bypass. The loop with
  // the top's response arbiter, with the transmitter free:
  //   cycle 0  the arbiter grants lane R, spending a credit (a pulse arriving now counts)
  //   cycle 1  the station's grant register puts the response on the lane, the pin register
  //            captures it at the end of the cycle
  //   cycle 2  the response passes the empty queue into the flit register, the pulse is
  //            registered at the end of the cycle
  //   cycle 3  the pulse reaches the arbiter, which can grant again with it
  // A credit comes back three cycles after it was spent, within the RRSP_DEPTH = 4 credits,
  // so lane R carries one response per cycle. Every response between grant and credit
  // pulse holds a credit, so the pin register and the queue never hold more than four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrsp_credit <= 1'b0;
    end else begin
      rrsp_credit <= answer_take;
    end
  end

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

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && !pop && count == COUNT_W'(RRSP_DEPTH)));
  take_without_response: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(packet_take && !packet_valid));
  ack_before_answer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(ack_valid && (stored || input_valid)));
`endif

endmodule

// Request packetizer: reset notices and remote-socket beats to request-VC flits.
module rme_link_packetizer
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // NOTICES
  input  logic               notice_start,
  input  logic               notice_reply,
  input  logic [1:0]         notice_reply_socket,
  input  logic [1:0]         socket_id,
  input  logic [EPOCH_W-1:0] own_epoch,
  output logic               notice_due,

  // BEATS IN
  input  logic               push,
  input  logic [1:0]         push_cmd,
  input  logic [3:0]         push_atop,
  input  logic [1:0]         push_size,
  input  logic [4:0]         push_offset,
  input  logic [INDEX_W-1:0] push_index,
  input  logic [1:0]         push_destination,
  input  logic [1:0]         push_source,
  input  logic [ROB_W-1:0]   push_tag,
  input  logic [EPOCH_W-1:0] push_epoch,
  input  logic [STRB_W-1:0]  push_strb,
  input  logic [DATA_W-1:0]  push_data,
  output logic               ready,

  // PACKETS OUT
  output logic               packet_valid,
  output logic [HDR_W-1:0]   packet_hdr,
  output logic [STRB_W-1:0]  packet_strb,
  output logic [DATA_W-1:0]  packet_data,
  output logic               packet_zero,
  input  logic               packet_take
);

  // NOTICES
  // After a core-only reset one notice goes to each other socket, lowest first and ahead of
  // every beat, and a notice with a new epoch from another socket is answered with one of
  // ours. The own socket's bit is masked rather than cleared, because SOCKET_ID is reloaded
  // only in the cycle after the reset.
  logic [3:0] notice_pending;
  logic [1:0] notice_destination;

  wire [3:0] notice_owed = notice_pending & ~(4'b0001 << socket_id);

  assign notice_due = notice_owed != 4'b0000;

  always_comb begin
    notice_destination = 2'd0;
    for (int socket = 3; socket >= 0; socket--) begin
      if (notice_owed[socket]) begin
        notice_destination = 2'(socket);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_pending <= 4'b0000;
    end else if (notice_start) begin
      notice_pending <= 4'b1111;
    end else begin
      if (packet_take & notice_due) begin
        notice_pending[notice_destination] <= 1'b0;
      end
      if (notice_reply) begin
        notice_pending[notice_reply_socket] <= 1'b1;
      end
    end
  end

  wire [HDR_W-1:0] notice_hdr = {own_epoch, 3'd0, ROB_W'(0), socket_id, notice_destination,
                                 INDEX_W'(0), 5'd0, 2'd0, 4'd0, CMD_NOTICE};

  // BEAT REGISTER
  logic             beat_held;
  logic [HDR_W-1:0] beat_hdr;

  assign ready = !beat_held | (packet_take & !notice_due);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_held <= 1'b0;
    end else if (ready) begin
      beat_held <= push;
    end
  end

  // REQUEST HEADER
  always_ff @(posedge clk) begin
    if (push & ready) begin
      beat_hdr <= {push_epoch, 3'd0, push_tag, push_source, push_destination, push_index,
                   push_offset, push_size, push_atop, push_cmd};
      packet_strb <= push_strb;
      packet_data <= push_data;
    end
  end

  // PACKET OUT
  assign packet_valid = notice_due | beat_held;
  assign packet_hdr = notice_due ? notice_hdr : beat_hdr;
  assign packet_zero = notice_due;

endmodule

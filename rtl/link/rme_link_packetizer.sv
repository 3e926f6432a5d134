// Request packetizer: remote-socket beats to request-VC flits.
module rme_link_packetizer
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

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
  input  logic [STRB_W-1:0]  push_strb,
  input  logic [DATA_W-1:0]  push_data,
  output logic               ready,

  // PACKETS OUT
  output logic               packet_valid,
  output logic [HDR_W-1:0]   packet_hdr,
  output logic [STRB_W-1:0]  packet_strb,
  output logic [DATA_W-1:0]  packet_data,
  input  logic               packet_take
);

  assign ready = !packet_valid | packet_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else if (ready) begin
      packet_valid <= push;
    end
  end

  // REQUEST HEADER
  always_ff @(posedge clk) begin
    if (push & ready) begin
      packet_hdr <= {6'd0, push_tag, push_source, push_destination, push_index,
                     push_offset, push_size, push_atop, push_cmd};
      packet_strb <= push_strb;
      packet_data <= push_data;
    end
  end

endmodule

// Synchronous FIFO with registered occupancy for the link partition's buffers.
module rme_link_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit STORE_WHEN_FREE = 1'b0    // write the free slot every cycle, pushed or not
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count_next;

  // The next count with and without a push is set up first, and push picks one, so that a
  // port's valid meets a single multiplexer ahead of the count registers.
  wire [COUNT_W-1:0] count_popped = count - COUNT_W'(pop);

  assign count_next = push ? count_popped + COUNT_W'(1) : count_popped;
  assign head = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      count <= count_next;
      not_empty <= push | (count_popped != '0);
    end
  end

  // STORAGE
  // A port's valid then reaches only the pointers and the count, never the storage enables,
  // which stand behind clock gates that are clocked early.
  wire store = STORE_WHEN_FREE ? count != COUNT_W'(DEPTH) : push;

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule

// Request ingress queue at the west end, returning a credit per freed entry.
module rme_ingress_queue
  import rme_pkg::*;
#(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int PTR_W = $clog2(INGRESS_DEPTH);

  logic [WIDTH-1:0] entry [INGRESS_DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // POINTERS AND CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      case ({push, pop})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
      credit <= pop;
    end
  end

  // An empty queue shows the entry written at the last edge as its head, so an
  // uncontended request spends exactly one cycle here.
  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];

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

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(push && !pop && count == (PTR_W+1)'(INGRESS_DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(pop && !head_valid));
`endif

endmodule

// Request arbiter at the west end: lanes L and R to four banks under bank credits.
module rme_req_arbiter
  import rme_pkg::*;
#(
  parameter int WIDTH = 318
) (
  input  logic             clk,
  input  logic             rst_n,

  // ingress heads
  input  logic             head_l_valid,
  input  logic [1:0]       head_l_bank,
  input  logic [WIDTH-1:0] head_l_data,
  output logic             pop_l,
  input  logic             head_r_valid,
  input  logic [1:0]       head_r_bank,
  input  logic [WIDTH-1:0] head_r_data,
  output logic             pop_r,

  // bank input-queue credits
  input  logic [3:0]       bank_credit,

  // lane launch registers
  output logic [3:0]       lane_l_valid,
  output logic [WIDTH-1:0] lane_l_data,
  output logic [3:0]       lane_r_valid,
  output logic [WIDTH-1:0] lane_r_data
);

  localparam int BANKS = 4;
  localparam int COUNT_W = $clog2(BANK_IQ_DEPTH + 1);

  logic [BANKS-1:0]   credit_return_q;  // req_credit pulses after the spine
  logic [COUNT_W-1:0] credit_count [BANKS];
  logic [BANKS-1:0]   credit_ready;
  logic               want_l;
  logic               want_r;
  logic               conflict;
  logic               prefer_r;
  logic [BANKS-1:0]   grant_l;
  logic [BANKS-1:0]   grant_r;
  logic [BANKS-1:0]   taken;
  logic [BANKS-1:0]   credit_excess;

  // CREDIT CHECK
  // A pulse that arrived at the last edge is usable at once, before the
  // counter takes it, which keeps the credit loop at four cycles.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_ready[bank] = (credit_count[bank] != '0) || credit_return_q[bank];
    end
  end

  // LANE ARBITRATION
  assign want_l = head_l_valid && credit_ready[head_l_bank];
  assign want_r = head_r_valid && credit_ready[head_r_bank];
  assign conflict = want_l && want_r && (head_l_bank == head_r_bank);
  assign pop_l = want_l && !(conflict && prefer_r);
  assign pop_r = want_r && !(conflict && !prefer_r);

  always_comb begin
    grant_l = '0;
    grant_r = '0;
    grant_l[head_l_bank] = pop_l;
    grant_r[head_r_bank] = pop_r;
  end

  assign taken = grant_l | grant_r;

  // LAUNCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_l_valid <= '0;
      lane_r_valid <= '0;
      prefer_r <= 1'b0;
      credit_return_q <= '0;
    end else begin
      lane_l_valid <= grant_l;
      lane_r_valid <= grant_r;
      credit_return_q <= bank_credit;
      if (conflict) begin
        prefer_r <= !prefer_r;
      end
    end
  end

  // Payloads are qualified by the one-hot valids, so they need no enable.
  always_ff @(posedge clk) begin
    lane_l_data <= head_l_data;
    lane_r_data <= head_r_data;
  end

  // BANK CREDIT COUNTERS
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        credit_count[bank] <= COUNT_W'(BANK_IQ_DEPTH);
      end else begin
        case ({credit_return_q[bank], taken[bank]})
          2'b10:   credit_count[bank] <= credit_count[bank] + 1'b1;
          2'b01:   credit_count[bank] <= credit_count[bank] - 1'b1;
          default: credit_count[bank] <= credit_count[bank];
        endcase
      end
    end
  end

  // CHECKS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_excess[bank] = credit_return_q[bank] && !taken[bank]
                            && (credit_count[bank] == COUNT_W'(BANK_IQ_DEPTH));
    end
  end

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

  one_lane_per_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (grant_l & grant_r) == '0);
  credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credit_excess == '0);
`endif

endmodule

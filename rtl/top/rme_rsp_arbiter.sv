// Response arbiter at the west end: one bank per lane and cycle, lane R under credits.
module rme_rsp_arbiter
  import rme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] ann_l,        // rsp_ann_l of banks 3..0
  input  logic [3:0] ann_r,
  input  logic       rrsp_credit,  // from u_link, registered there
  output logic [3:0] grant_l,      // registered at the stations
  output logic [3:0] grant_r
);

  localparam int BANKS = 4;
  localparam int PENDING_W = $clog2(BANK_OQ_DEPTH + 1);
  localparam int CREDIT_W = $clog2(RRSP_DEPTH + 1);

  logic [BANKS-1:0]     ann_l_q;
  logic [BANKS-1:0]     ann_r_q;
  logic [PENDING_W-1:0] pending_l [BANKS];
  logic [PENDING_W-1:0] pending_r [BANKS];
  logic [BANKS-1:0]     ready_l;
  logic [BANKS-1:0]     ready_r;
  logic [CREDIT_W-1:0]  rrsp_count;
  logic                 rrsp_ready;
  logic [1:0]           last_l;
  logic [1:0]           last_r;
  logic [BANKS-1:0]     pick_l;
  logic [BANKS-1:0]     pick_r;
  logic [BANKS-1:0]     pending_excess;

  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request,
                                                   input logic [1:0] last);
    logic [BANKS-1:0] grant;
    logic [1:0] index;
    grant = '0;
    for (int step = 1; step <= BANKS; step++) begin
      index = last + 2'(step);
      if (request[index] && grant == '0) begin
        grant[index] = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [BANKS-1:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (one_hot[bank]) begin
        index = 2'(bank);
      end
    end
    return index;
  endfunction

  // READY BANKS
  // An announce that arrived at the last edge counts at once, as in the
  // request arbiter, so a lone response is granted in the next cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ready_l[bank] = (pending_l[bank] != '0) || ann_l_q[bank];
      ready_r[bank] = (pending_r[bank] != '0) || ann_r_q[bank];
    end
  end

  assign rrsp_ready = (rrsp_count != '0) || rrsp_credit;

  // GRANTS
  assign pick_l = round_robin(ready_l, last_l);
  assign pick_r = round_robin(ready_r, last_r);
  assign grant_l = pick_l;
  assign grant_r = rrsp_ready ? pick_r : '0;

  // ANNOUNCES, ROUND-ROBIN STATE AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ann_l_q <= '0;
      ann_r_q <= '0;
      last_l <= 2'd3;
      last_r <= 2'd3;
      rrsp_count <= CREDIT_W'(RRSP_DEPTH);
    end else begin
      ann_l_q <= ann_l;
      ann_r_q <= ann_r;
      if (grant_l != '0) begin
        last_l <= encode(grant_l);
      end
      if (grant_r != '0) begin
        last_r <= encode(grant_r);
      end
      case ({rrsp_credit, grant_r != '0})
        2'b10:   rrsp_count <= rrsp_count + 1'b1;
        2'b01:   rrsp_count <= rrsp_count - 1'b1;
        default: rrsp_count <= rrsp_count;
      endcase
    end
  end

  // PENDING COUNTS
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n) begin
        pending_l[bank] <= '0;
        pending_r[bank] <= '0;
      end else begin
        case ({ann_l_q[bank], grant_l[bank]})
          2'b10:   pending_l[bank] <= pending_l[bank] + 1'b1;
          2'b01:   pending_l[bank] <= pending_l[bank] - 1'b1;
          default: pending_l[bank] <= pending_l[bank];
        endcase
        case ({ann_r_q[bank], grant_r[bank]})
          2'b10:   pending_r[bank] <= pending_r[bank] + 1'b1;
          2'b01:   pending_r[bank] <= pending_r[bank] - 1'b1;
          default: pending_r[bank] <= pending_r[bank];
        endcase
      end
    end
  end

  // CHECKS
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pending_excess[bank] =
          (ann_l_q[bank] && !grant_l[bank] && pending_l[bank] == PENDING_W'(BANK_OQ_DEPTH))
          || (ann_r_q[bank] && !grant_r[bank] && pending_r[bank] == PENDING_W'(BANK_OQ_DEPTH));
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

  pending_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pending_excess == '0);
  rrsp_credit_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(rrsp_credit && grant_r == '0 && rrsp_count == CREDIT_W'(RRSP_DEPTH)));
`endif

endmodule

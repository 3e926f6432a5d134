// Clock gate on the kit's integrated clock-gating cell.
module rme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  // CHECKS
`ifndef SYNTHESIS
  // The gated clock rises only at a clk edge before which the enable or the
  // scan enable was set. Both are sampled at the clk edge, a gated clock edge
  // is noted as it comes, and the two are compared at the falling clk edge,
  // when both have settled, so the check does not rest on the order of the
  // two rising edges within one time step. It counts from the first clk edge.
  logic check_armed;
  logic open_sampled;
  logic gated_edge;
  initial begin
    check_armed = 1'b0;
    gated_edge = 1'b0;
  end
  always @(posedge clk) begin
    open_sampled <= enable || scan_en;
    check_armed <= 1'b1;
  end
  always @(posedge gated_clk) begin
    gated_edge <= 1'b1;
  end
  always @(negedge clk) begin
    gated_edge <= 1'b0;
  end

  gated_clock_enabled: assert property (@(negedge clk) disable iff (check_armed !== 1'b1)
    !(gated_edge === 1'b1 && open_sampled === 1'b0));
`endif

endmodule

// Register clock at half the core clock, its phase output and the register-domain reset.
module rme_clock_divider (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst_n,       // synchronized rst_n
  input  logic reg_rst_n,        // synchronized reg_rst_n
  output logic reg_clk,
  output logic reg_phase,
  output logic reg_domain_rst_n  // reset seen by the register block
);

  logic joint_reset;
  logic phase_q;
  logic reg_phase_q;
  logic [1:0] hold_q;
  logic domain_reset_q;

  // PHASE
  // The phase restarts only in a joint power-up reset, with the gate open, so
  // a reset of one domain alone never breaks the divided clock.
  assign joint_reset = !core_rst_n && !reg_rst_n;

  always_ff @(posedge clk) begin
    if (joint_reset) begin
      phase_q <= 1'b0;
      reg_phase_q <= 1'b1;
    end else begin
      phase_q <= !phase_q;
      reg_phase_q <= !phase_q;
    end
  end

  // reg_phase_q is the gate enable, so it is high in exactly the cycles that
  // end with a reg_clk rising edge.
  assign reg_phase = reg_phase_q;

  // CLOCK GATE
  rme_clock_gate u_reg_clk_gate (
    .clk       (clk),
    .enable    (reg_phase_q),
    .scan_en   (scan_en),
    .gated_clk (reg_clk)
  );

  // REGISTER-DOMAIN RESET STRETCH
  // Hold the reset four clk cycles past reg_rst_n, so that it spans at least
  // two reg_clk rising edges, and release it only on a clk edge that is not
  // a reg_clk edge.
  always_ff @(posedge clk) begin
    if (!reg_rst_n) begin
      hold_q <= 2'd3;
    end else if (hold_q != 2'd0) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reg_rst_n || hold_q != 2'd0) begin
      domain_reset_q <= 1'b1;
    end else if (!reg_phase_q) begin
      domain_reset_q <= 1'b0;
    end
  end

  assign reg_domain_rst_n = !domain_reset_q;

endmodule

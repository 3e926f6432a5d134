// Two-flop reset synchronizer with a test-mode bypass.
module rme_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_stage1;  // kept out of the scan chains
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_stage2;

endmodule

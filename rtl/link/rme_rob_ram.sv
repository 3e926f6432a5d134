// Reorder buffer data store: four 128x64 register-file macros side by side.
module rme_rob_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_clock_enable,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_clock_enable,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data
);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic read_clk;
    logic write_clk;

    // The macro draws its power at every edge of either clock, enabled or not,
    // so each port's clock stops in cycles that cannot use it.
    rme_clock_gate u_read_clock_gate (
      .clk       (clk),
      .enable    (read_clock_enable),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    rme_clock_gate u_write_clock_gate (
      .clk       (clk),
      .enable    (write_clock_enable),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    fakeregfile_128x64 u_ram (
      .rclk      (read_clk),
      .wclk      (write_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*k +: 64]),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*k +: 64]),
      .wmask_in  ({64{1'b1}})
    );
  end

endmodule

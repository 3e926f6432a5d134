// Bank word store: four 256x64 SRAMs side by side, one per 64-bit lane.
module rme_bank_sram
  import rme_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [3:0] clock_enable,
  input  logic [3:0] chip_enable,
  input  logic [3:0] write_enable,
  input  logic [ROW_W-1:0] address,
  input  logic [DATA_W-1:0] write_data,
  output logic [DATA_W-1:0] read_data
);

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic ram_clk;

    // The macro draws its power at every clock edge, enabled or not, so its
    // clock stops in cycles that cannot use the port.
    rme_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clock_enable[k]),
      .scan_en(scan_en),
      .gated_clk(ram_clk)
    );

    fakeram_256x64 u_ram (
      .clk(ram_clk),
      .ce_in(chip_enable[k]),
      .we_in(write_enable[k]),
      .addr_in(address),
      .wd_in(write_data[64*k +: 64]),
      .rd_out(read_data[64*k +: 64])
    );
  end

endmodule

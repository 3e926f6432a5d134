// Reorder buffer data store: four 128x64 register-file macros side by side.
module rme_rob_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data
);

  fakeregfile_128x64 u_ram0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram2 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[191:128]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[191:128]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_ram3 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[255:192]),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[255:192]),
    .wmask_in  ({64{1'b1}})
  );

endmodule

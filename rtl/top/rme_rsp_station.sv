// Response station below one bank: grant registers and the AND-OR merge onto both lanes.
module rme_rsp_station #(
  parameter int WIDTH = 267
) (
  input  logic             clk,
  input  logic             rst_n,

  // grants from the response arbiter
  input  logic             grant_l,
  input  logic             grant_r,

  // bank response registers
  output logic             rsp_gnt_l,
  output logic             rsp_gnt_r,
  input  logic [WIDTH-1:0] rsp_l,
  input  logic [WIDTH-1:0] rsp_r,

  // lanes from the station to the east
  input  logic             lane_l_in_valid,
  input  logic [WIDTH-1:0] lane_l_in,
  input  logic             lane_r_in_valid,
  input  logic [WIDTH-1:0] lane_r_in,

  // lanes to the west
  output logic             lane_l_out_valid,
  output logic [WIDTH-1:0] lane_l_out,
  output logic             lane_r_out_valid,
  output logic [WIDTH-1:0] lane_r_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_gnt_l <= 1'b0;
      rsp_gnt_r <= 1'b0;
    end else begin
      rsp_gnt_l <= grant_l;
      rsp_gnt_r <= grant_r;
    end
  end

  // LANE MERGE
  assign lane_l_out_valid = lane_l_in_valid || rsp_gnt_l;
  assign lane_l_out = lane_l_in | ({WIDTH{rsp_gnt_l}} & rsp_l);
  assign lane_r_out_valid = lane_r_in_valid || rsp_gnt_r;
  assign lane_r_out = lane_r_in | ({WIDTH{rsp_gnt_r}} & rsp_r);

endmodule

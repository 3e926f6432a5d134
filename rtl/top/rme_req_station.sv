// Request station above one bank: selects lane L or R onto the bank's request pins.
module rme_req_station #(
  parameter int WIDTH = 318
) (
  input  logic             lane_l_valid,
  input  logic [WIDTH-1:0] lane_l_data,
  input  logic             lane_r_valid,
  input  logic [WIDTH-1:0] lane_r_data,
  output logic             req_valid,
  output logic             req_lane,
  output logic [WIDTH-1:0] req_data
);

  // No register here: the lane launch registers at the west end and the bank's
  // input register bound this one-cycle span, so every bank sees the same latency.
  // The arbiter never sends both lanes to one bank in a cycle.
  assign req_valid = lane_l_valid | lane_r_valid;
  assign req_lane = lane_r_valid;
  assign req_data = lane_r_valid ? lane_r_data : lane_l_data;

endmodule

// Bank partition: one quarter of the slice, its lock table and atomic unit.
module rme_bank
  import rme_pkg::*;
#(
  parameter int LOCK_ENTRIES = 8  // set from the trial synthesis at 8, 16 and 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic req_valid,
  input  logic req_lane,
  input  logic [ROW_W-1:0] req_row,
  input  logic [1:0] req_cmd,
  input  logic [3:0] req_atop,
  input  logic [1:0] req_size,
  input  logic [4:0] req_offset,
  input  logic [TAG_W-1:0] req_tag,
  input  logic [STRB_W-1:0] req_strb,
  input  logic [DATA_W-1:0] req_data,
  output logic req_credit,

  output logic rsp_ann_l,
  output logic rsp_ann_r,
  input  logic rsp_gnt_l,
  input  logic rsp_gnt_r,
  output logic [TAG_W-1:0] rsp_l_tag,
  output logic [1:0] rsp_l_status,
  output logic [DATA_W-1:0] rsp_l_data,
  output logic [TAG_W-1:0] rsp_r_tag,
  output logic [1:0] rsp_r_status,
  output logic [DATA_W-1:0] rsp_r_data
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

  // INPUT QUEUE
  // Requests arrive late in the cycle from the station, so they enter the queue as they are
  // and are decoded from the input register.
  localparam int PAYLOAD_W = 4 + TAG_W + 1 + 4 + 2 + 5 + STRB_W + DATA_W;
  localparam int REQUEST_W = ROW_W + 1 + 2 + 4 + 2 + 5 + TAG_W + STRB_W + DATA_W;

  logic in_valid;
  logic in_pop;
  logic [REQUEST_W-1:0] in_request;
  logic [ROW_W-1:0] in_row;
  logic in_lane;
  logic [1:0] in_cmd;
  logic [3:0] in_atop;
  logic [1:0] in_size;
  logic [4:0] in_offset;
  logic [TAG_W-1:0] in_tag;
  logic [STRB_W-1:0] in_strb;
  logic [DATA_W-1:0] in_data;

  rme_bank_input_queue #(
    .WIDTH(REQUEST_W)
  ) u_input_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(req_valid),
    .push_request({req_row, req_lane, req_cmd, req_atop, req_size, req_offset, req_tag, req_strb, req_data}),
    .pop(in_pop),
    .head_valid(in_valid),
    .head_request(in_request),
    .credit(req_credit)
  );

  assign {in_row, in_lane, in_cmd, in_atop, in_size, in_offset, in_tag, in_strb, in_data} = in_request;

  // REQUEST DECODE
  // Kinds are one-hot: read, full-lane store, read-modify-write, error.
  logic [3:0] in_write_lanes;
  logic [3:0] in_partial_lanes;
  logic [2:0] in_size_mask;
  logic in_aligned;
  logic in_atomic;
  logic in_atomic_ok;
  logic in_read;
  logic in_store;
  logic in_rmw;
  logic in_error;
  logic [PAYLOAD_W-1:0] in_payload;

  for (genvar k = 0; k < 4; k++) begin : g_strb_lane
    assign in_write_lanes[k] = &in_strb[8*k +: 8];
    assign in_partial_lanes[k] = (|in_strb[8*k +: 8]) && !in_write_lanes[k];
  end

  always_comb begin
    case (in_size)
      2'd0: in_size_mask = 3'd0;
      2'd1: in_size_mask = 3'd1;
      2'd2: in_size_mask = 3'd3;
      default: in_size_mask = 3'd7;
    endcase
  end

  assign in_aligned = (in_offset[2:0] & in_size_mask) == 3'd0;
  assign in_atomic = in_cmd == CMD_ATOMIC;
  assign in_atomic_ok = in_aligned && (in_atop <= ATOP_CAS);
  assign in_read = in_cmd == CMD_READ;
  assign in_store = (in_cmd == CMD_WRITE) && !(|in_partial_lanes);
  assign in_rmw = ((in_cmd == CMD_WRITE) && (|in_partial_lanes)) || (in_atomic && in_atomic_ok);
  assign in_error = !in_read && !in_store && !in_rmw;
  assign in_payload = {in_write_lanes, in_tag, in_atomic, in_atop, in_size, in_offset, in_strb, in_data};

  // LOCK TABLE
  logic [LOCK_ENTRIES-1:0] lookup_match;
  logic has_free;
  logic [LOCK_ENTRIES-1:0] free_onehot;
  logic allocate;
  logic allocate_owner;
  logic release_valid;
  logic [LOCK_ENTRIES-1:0] release_onehot;
  logic [1:0] lane_ready;
  logic pick_valid;
  logic replay_valid;
  logic starve;
  logic take;
  logic [LOCK_ENTRIES-1:0] select_onehot;
  logic [ROW_W-1:0] select_row;
  logic select_lane;
  logic select_rmw;
  logic select_store;
  logic [PAYLOAD_W-1:0] select_payload;
  logic [3:0] select_write_lanes;
  logic [TAG_W-1:0] select_tag;
  logic select_atomic;
  logic [3:0] select_atop;
  logic [1:0] select_size;
  logic [4:0] select_offset;
  logic [STRB_W-1:0] select_strb;
  logic [DATA_W-1:0] select_data;

  rme_bank_lock_table #(
    .ENTRIES(LOCK_ENTRIES),
    .PAYLOAD_W(PAYLOAD_W)
  ) u_lock_table (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(in_valid),
    .lookup_row(in_row),
    .lookup_match(lookup_match),
    .has_free(has_free),
    .free_onehot(free_onehot),
    .allocate(allocate),
    .allocate_owner(allocate_owner),
    .allocate_lane(in_lane),
    .allocate_rmw(in_rmw),
    .allocate_store(in_store),
    .allocate_payload(in_payload),
    .release_valid(release_valid),
    .release_onehot(release_onehot),
    .lane_ready(lane_ready),
    .pick_valid(pick_valid),
    .replay_valid(replay_valid),
    .starve(starve),
    .select_onehot(select_onehot),
    .select_row(select_row),
    .select_lane(select_lane),
    .select_rmw(select_rmw),
    .select_store(select_store),
    .select_payload(select_payload),
    .take(take)
  );

  assign {select_write_lanes, select_tag, select_atomic, select_atop, select_size,
          select_offset, select_strb, select_data} = select_payload;

  // SCHEDULER
  logic [3:0] sram_clock_enable;
  logic [3:0] sram_chip_enable;
  logic [3:0] sram_write_enable;
  logic [ROW_W-1:0] sram_address;
  logic [DATA_W-1:0] sram_write_data;
  logic [DATA_W-1:0] sram_read_data;
  logic modify_capture;
  logic modify_atomic;
  logic [3:0] modify_atop;
  logic [1:0] modify_size;
  logic [4:0] modify_offset;
  logic [STRB_W-1:0] modify_strb;
  logic [DATA_W-1:0] modify_operand;
  logic [DATA_W-1:0] modify_old_word;
  logic [DATA_W-1:0] modify_new_word;
  logic push_l;
  logic push_r;
  logic [TAG_W-1:0] push_tag;
  logic [1:0] push_status;
  logic [DATA_W-1:0] push_data;

  rme_bank_scheduler #(
    .ENTRIES(LOCK_ENTRIES)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_row(in_row),
    .in_lane(in_lane),
    .in_read(in_read),
    .in_store(in_store),
    .in_rmw(in_rmw),
    .in_error(in_error),
    .in_write_lanes(in_write_lanes),
    .in_tag(in_tag),
    .in_atomic(in_atomic),
    .in_atop(in_atop),
    .in_size(in_size),
    .in_offset(in_offset),
    .in_strb(in_strb),
    .in_data(in_data),
    .in_pop(in_pop),
    .lookup_match(lookup_match),
    .has_free(has_free),
    .free_onehot(free_onehot),
    .pick_valid(pick_valid),
    .replay_valid(replay_valid),
    .starve(starve),
    .select_onehot(select_onehot),
    .select_row(select_row),
    .select_lane(select_lane),
    .select_rmw(select_rmw),
    .select_store(select_store),
    .select_write_lanes(select_write_lanes),
    .select_tag(select_tag),
    .select_atomic(select_atomic),
    .select_atop(select_atop),
    .select_size(select_size),
    .select_offset(select_offset),
    .select_strb(select_strb),
    .select_data(select_data),
    .allocate(allocate),
    .allocate_owner(allocate_owner),
    .take(take),
    .release_valid(release_valid),
    .release_onehot(release_onehot),
    .lane_ready(lane_ready),
    .sram_clock_enable(sram_clock_enable),
    .sram_chip_enable(sram_chip_enable),
    .sram_write_enable(sram_write_enable),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .modify_capture(modify_capture),
    .modify_atomic(modify_atomic),
    .modify_atop(modify_atop),
    .modify_size(modify_size),
    .modify_offset(modify_offset),
    .modify_strb(modify_strb),
    .modify_operand(modify_operand),
    .modify_old_word(modify_old_word),
    .modify_new_word(modify_new_word),
    .push_l(push_l),
    .push_r(push_r),
    .push_tag(push_tag),
    .push_status(push_status),
    .push_data(push_data),
    .rsp_gnt_l(rsp_gnt_l),
    .rsp_gnt_r(rsp_gnt_r),
    .rsp_ann_l(rsp_ann_l),
    .rsp_ann_r(rsp_ann_r)
  );

  // ATOMIC UNIT
  rme_bank_atomic u_atomic (
    .clk(clk),
    .capture(modify_capture),
    .atomic(modify_atomic),
    .atop(modify_atop),
    .size(modify_size),
    .offset(modify_offset),
    .strb(modify_strb),
    .operand(modify_operand),
    .old_word(modify_old_word),
    .new_word(modify_new_word)
  );

  // SRAM
  rme_bank_sram u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .clock_enable(sram_clock_enable),
    .chip_enable(sram_chip_enable),
    .write_enable(sram_write_enable),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // OUTPUT QUEUES
  rme_bank_output_queue u_output_queue_l (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_l),
    .push_tag(push_tag),
    .push_status(push_status),
    .push_data(push_data),
    .grant(rsp_gnt_l),
    .head_tag(rsp_l_tag),
    .head_status(rsp_l_status),
    .head_data(rsp_l_data)
  );

  rme_bank_output_queue u_output_queue_r (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_r),
    .push_tag(push_tag),
    .push_status(push_status),
    .push_data(push_data),
    .grant(rsp_gnt_r),
    .head_tag(rsp_r_tag),
    .head_status(rsp_r_status),
    .head_data(rsp_r_data)
  );

endmodule

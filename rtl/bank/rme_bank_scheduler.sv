// Accept logic, SRAM scheduler and response pipeline of the bank.
module rme_bank_scheduler
  import rme_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,

  // input register
  input  logic in_valid,
  input  logic [ROW_W-1:0] in_row,
  input  logic in_lane,
  input  logic in_read,
  input  logic in_store,
  input  logic in_rmw,
  input  logic in_error,
  input  logic [3:0] in_write_lanes,
  input  logic [TAG_W-1:0] in_tag,
  input  logic in_atomic,
  input  logic [3:0] in_atop,
  input  logic [1:0] in_size,
  input  logic [4:0] in_offset,
  input  logic [STRB_W-1:0] in_strb,
  input  logic [DATA_W-1:0] in_data,
  output logic in_pop,

  // lock table
  input  logic [ENTRIES-1:0] lookup_match,
  input  logic has_free,
  input  logic [ENTRIES-1:0] free_onehot,
  input  logic pick_valid,
  input  logic replay_valid,
  input  logic starve,
  input  logic [ENTRIES-1:0] select_onehot,
  input  logic [ROW_W-1:0] select_row,
  input  logic select_lane,
  input  logic select_rmw,
  input  logic select_store,
  input  logic [3:0] select_write_lanes,
  input  logic [TAG_W-1:0] select_tag,
  input  logic select_atomic,
  input  logic [3:0] select_atop,
  input  logic [1:0] select_size,
  input  logic [4:0] select_offset,
  input  logic [STRB_W-1:0] select_strb,
  input  logic [DATA_W-1:0] select_data,
  output logic allocate,
  output logic allocate_owner,
  output logic take,
  output logic release_valid,
  output logic [ENTRIES-1:0] release_onehot,
  output logic [1:0] lane_ready,

  // SRAM port
  output logic [3:0] sram_clock_enable,
  output logic [3:0] sram_chip_enable,
  output logic [3:0] sram_write_enable,
  output logic [ROW_W-1:0] sram_address,
  output logic [DATA_W-1:0] sram_write_data,
  input  logic [DATA_W-1:0] sram_read_data,

  // atomic unit, request and old word in A+1, new word in A+2
  output logic modify_capture,
  output logic modify_atomic,
  output logic [3:0] modify_atop,
  output logic [1:0] modify_size,
  output logic [4:0] modify_offset,
  output logic [STRB_W-1:0] modify_strb,
  output logic [DATA_W-1:0] modify_operand,
  output logic [DATA_W-1:0] modify_old_word,
  input  logic [DATA_W-1:0] modify_new_word,

  // responses
  output logic push_l,
  output logic push_r,
  output logic [TAG_W-1:0] push_tag,
  output logic [1:0] push_status,
  output logic [DATA_W-1:0] push_data,
  input  logic rsp_gnt_l,
  input  logic rsp_gnt_r,
  output logic rsp_ann_l,
  output logic rsp_ann_r
);

  localparam int COUNT_W = $clog2(BANK_OQ_DEPTH + 1);

  // PIPELINE STATE
  logic s1_valid;
  logic s1_lane;
  logic s1_error;
  logic s1_returns_data;
  logic s1_bypass;
  logic s1_rmw;
  logic [TAG_W-1:0] s1_tag;
  logic [ROW_W-1:0] s1_row;
  logic [ENTRIES-1:0] s1_owner;
  logic s1_atomic;
  logic [3:0] s1_atop;
  logic [1:0] s1_size;
  logic [4:0] s1_offset;
  logic [STRB_W-1:0] s1_strb;
  logic [DATA_W-1:0] s1_data;

  logic s2_rmw;
  logic [ROW_W-1:0] s2_row;
  logic [ENTRIES-1:0] s2_owner;
  logic [3:0] s2_write_lanes;

  logic s3_valid;
  logic [ROW_W-1:0] s3_row;
  logic [3:0] s3_write_lanes;
  logic [ENTRIES-1:0] s3_owner;
  logic [DATA_W-1:0] write_back;
  logic [DATA_W-1:0] bypass;

  // RESPONSE SLOTS
  // A slot is counted from acceptance until the station takes the response.
  logic [COUNT_W-1:0] pending_l;
  logic [COUNT_W-1:0] pending_r;

  assign lane_ready[0] = pending_l != COUNT_W'(BANK_OQ_DEPTH);
  assign lane_ready[1] = pending_r != COUNT_W'(BANK_OQ_DEPTH);

  // ACCEPT
  // The port is busy in the write-back cycle (A+3) of an owner. Only a replay, which reads
  // the bypass register instead of the SRAM, or an error answer can be accepted then.
  logic port_busy;
  logic entry_accept;
  logic in_matched;
  logic in_behind_release;
  logic in_direct;
  logic in_replay;
  logic in_accept;
  logic in_hold;

  assign port_busy = s3_valid;
  assign release_valid = s3_valid;
  assign release_onehot = s3_owner;

  assign entry_accept = port_busy ? (replay_valid && !starve) : pick_valid;

  assign in_matched = |lookup_match;
  assign in_behind_release = port_busy && (lookup_match == s3_owner);
  assign in_direct = !in_matched && !port_busy && (in_read || in_store || (in_rmw && has_free));
  assign in_replay = in_behind_release && (in_read || (in_rmw && has_free));
  assign in_accept = in_valid && !entry_accept && !starve && lane_ready[in_lane]
                     && (in_error || in_direct || in_replay);
  assign in_hold = in_valid && !in_error && in_matched && !in_accept && has_free;
  assign in_pop = in_accept || in_hold;

  assign take = entry_accept;
  assign allocate = in_hold || (in_accept && in_rmw);
  assign allocate_owner = in_accept;

  // ACCEPTED REQUEST
  logic accept_valid;
  logic accept_lane;
  logic accept_read;
  logic accept_store;
  logic accept_rmw;
  logic accept_error;
  logic [3:0] accept_write_lanes;

  assign accept_valid = entry_accept || in_accept;
  assign accept_lane = entry_accept ? select_lane : in_lane;
  assign accept_read = entry_accept ? (!select_rmw && !select_store) : in_read;
  assign accept_store = entry_accept ? select_store : in_store;
  assign accept_rmw = entry_accept ? select_rmw : in_rmw;
  assign accept_error = !entry_accept && in_error;
  assign accept_write_lanes = entry_accept ? select_write_lanes : in_write_lanes;

  // SRAM PORT
  // Address and write data do not wait for the accept decision; only the enables do.
  logic port_read;
  logic port_write;

  assign port_read = accept_valid && !port_busy && (accept_read || accept_rmw);
  assign port_write = accept_valid && !port_busy && accept_store;
  assign sram_chip_enable = ({4{port_busy}} & s3_write_lanes) | {4{port_read}} | ({4{port_write}} & accept_write_lanes);
  assign sram_write_enable = ({4{port_busy}} & s3_write_lanes) | ({4{port_write}} & accept_write_lanes);
  assign sram_address = port_busy ? s3_row : (pick_valid ? select_row : in_row);
  assign sram_write_data = port_busy ? write_back : (pick_valid ? select_data : in_data);

  // STAGE A+1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_rmw <= 1'b0;
    end else begin
      s1_valid <= accept_valid;
      s1_rmw <= accept_valid && accept_rmw;
    end
  end

  // The payload loads on any candidate, so the accept decision only reaches s1_valid.
  logic candidate;

  assign candidate = pick_valid || replay_valid || in_valid;

  // SRAM CLOCKS
  // A clock runs in the write-back cycle of its lane and in any other cycle with a
  // candidate, so that the enables see registers and the lock table but not the accept
  // decision. The chip enables choose within those cycles.
  assign sram_clock_enable = port_busy ? s3_write_lanes : {4{candidate}};

  always_ff @(posedge clk) begin
    if (candidate) begin
      s1_lane <= accept_lane;
      s1_error <= accept_error;
      s1_returns_data <= accept_read || (accept_rmw && (entry_accept ? select_atomic : in_atomic));
      s1_bypass <= port_busy;
      s1_tag <= entry_accept ? select_tag : in_tag;
      s1_row <= entry_accept ? select_row : in_row;
      s1_owner <= entry_accept ? select_onehot : free_onehot;
      s1_atomic <= entry_accept ? select_atomic : in_atomic;
      s1_atop <= entry_accept ? select_atop : in_atop;
      s1_size <= entry_accept ? select_size : in_size;
      s1_offset <= entry_accept ? select_offset : in_offset;
      s1_strb <= entry_accept ? select_strb : in_strb;
      s1_data <= entry_accept ? select_data : in_data;
    end
  end

  // STAGE A+2
  // A replay takes the word written at the end of A+3 of the previous owner.
  // The write-back enables only the SRAMs whose lane the request can change.
  logic [DATA_W-1:0] read_word;
  logic [3:0] s1_write_lanes;

  for (genvar k = 0; k < 4; k++) begin : g_write_lanes
    assign s1_write_lanes[k] = s1_atomic ? (s1_offset[4:3] == 2'(k)) : (|s1_strb[8*k +: 8]);
  end

  assign read_word = s1_bypass ? bypass : sram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_rmw <= 1'b0;
    else
      s2_rmw <= s1_rmw;
  end

  always_ff @(posedge clk) begin
    if (s1_rmw) begin
      s2_row <= s1_row;
      s2_owner <= s1_owner;
      s2_write_lanes <= s1_write_lanes;
    end
  end

  assign modify_capture = s1_rmw;
  assign modify_atomic = s1_atomic;
  assign modify_atop = s1_atop;
  assign modify_size = s1_size;
  assign modify_offset = s1_offset;
  assign modify_strb = s1_strb;
  assign modify_operand = s1_data;
  assign modify_old_word = read_word;

  // STAGE A+3
  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_rmw;
  end

  always_ff @(posedge clk) begin
    if (s2_rmw) begin
      s3_row <= s2_row;
      s3_write_lanes <= s2_write_lanes;
      s3_owner <= s2_owner;
      write_back <= modify_new_word;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid)
      bypass <= write_back;
  end

  // RESPONSES
  assign push_l = s1_valid && !s1_lane;
  assign push_r = s1_valid && s1_lane;
  assign push_tag = s1_tag;
  assign push_status = s1_error ? RESP_SLVERR : RESP_OKAY;
  assign push_data = s1_returns_data ? read_word : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_ann_l <= 1'b0;
      rsp_ann_r <= 1'b0;
      pending_l <= '0;
      pending_r <= '0;
    end else begin
      rsp_ann_l <= accept_valid && !accept_lane;
      rsp_ann_r <= accept_valid && accept_lane;
      pending_l <= pending_l + COUNT_W'(accept_valid && !accept_lane) - COUNT_W'(rsp_gnt_l);
      pending_r <= pending_r + COUNT_W'(accept_valid && accept_lane) - COUNT_W'(rsp_gnt_r);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // An SRAM enabled while its clock is stopped would lose the read or the write.
  sram_clock_stopped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (sram_chip_enable & ~sram_clock_enable) == 4'b0000);
`endif

endmodule

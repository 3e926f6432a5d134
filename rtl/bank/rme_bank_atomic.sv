// Atomic unit: the new word of an atomic or a partial write, from the old word.
module rme_bank_atomic
  import rme_pkg::*;
(
  input  logic clk,

  // request and old word, cycle A+1
  input  logic capture,
  input  logic atomic,
  input  logic [3:0] atop,
  input  logic [1:0] size,
  input  logic [4:0] offset,
  input  logic [STRB_W-1:0] strb,
  input  logic [DATA_W-1:0] operand,
  input  logic [DATA_W-1:0] old_word,

  // new word, cycle A+2
  output logic [DATA_W-1:0] new_word
);

  // Truth tables indexed by {operand bit, old bit}, as in TLAtomicAutomata.
  // AND is not an AXI operation; it fills the codes that take another result.
  localparam logic [3:0] TRUTH_AND = 4'h8;
  localparam logic [3:0] TRUTH_SET = 4'he;
  localparam logic [3:0] TRUTH_EOR = 4'h6;
  localparam logic [3:0] TRUTH_SWAP = 4'hc;
  localparam logic [3:0] TRUTH_CLR = 4'h2;

  // DATA REGISTER
  // The operation is decoded and the operand lanes are selected in A+1, which keeps the
  // fan-out of the offset and the opcode off the adder path in A+2. Every operand lies
  // inside one 64-bit lane. The CAS swap value of 8 bytes sits in the neighbouring lane,
  // smaller ones in the same lane.
  logic [1:0] lane;
  logic [1:0] swap_lane;
  logic [7:0] size_mask;
  logic [3:0] truth_table;

  assign lane = offset[4:3];
  assign swap_lane = {lane[1], lane[0] ^ (size == 2'd3)};

  always_comb begin
    case (size)
      2'd0: size_mask = 8'h01;
      2'd1: size_mask = 8'h03;
      2'd2: size_mask = 8'h0f;
      default: size_mask = 8'hff;
    endcase
  end

  always_comb begin
    case (atop)
      ATOP_CLR: truth_table = TRUTH_CLR;
      ATOP_EOR: truth_table = TRUTH_EOR;
      ATOP_SET: truth_table = TRUTH_SET;
      ATOP_SWAP: truth_table = TRUTH_SWAP;
      default: truth_table = TRUTH_AND;
    endcase
  end

  logic [DATA_W-1:0] old_word_q;
  logic [DATA_W-1:0] operand_q;
  logic [STRB_W-1:0] strb_q;
  logic [63:0] old_lane;
  logic [63:0] operand_lane;
  logic [63:0] swap_lane_data;
  logic atomic_q;
  logic [3:0] lane_q;        // one-hot
  logic [7:0] byte_mask_q;
  logic [3:0] truth_table_q;
  logic logical_q;
  logic cas_q;
  logic add_q;
  logic unsigned_q;
  logic take_max_q;
  logic [2:0] swap_shift_q;  // one-hot by 1, 2 or 4 bytes; zero for 8-byte values
  logic swap_left_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      atomic_q <= atomic;
      old_word_q <= old_word;
      operand_q <= operand;
      strb_q <= strb;
      old_lane <= old_word[64*lane +: 64];
      operand_lane <= operand[64*lane +: 64];
      swap_lane_data <= operand[64*swap_lane +: 64];
      lane_q <= 4'b0001 << lane;
      byte_mask_q <= size_mask << offset[2:0];
      truth_table_q <= truth_table;
      logical_q <= (atop == ATOP_CLR) || (atop == ATOP_EOR) || (atop == ATOP_SET) || (atop == ATOP_SWAP);
      cas_q <= atop == ATOP_CAS;
      add_q <= atop == ATOP_ADD;
      unsigned_q <= (atop == ATOP_UMAX) || (atop == ATOP_UMIN);
      take_max_q <= (atop == ATOP_SMAX) || (atop == ATOP_UMAX);
      swap_shift_q <= {size == 2'd2, size == 2'd1, size == 2'd0};
      swap_left_q <= offset[size];
    end
  end

  // OPERAND BYTES
  logic [63:0] bit_mask;

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign bit_mask[8*b +: 8] = {8{byte_mask_q[b]}};
  end

  // LOGICAL
  logic [63:0] logic_result;

  for (genvar i = 0; i < 64; i++) begin : g_logic
    assign logic_result[i] = truth_table_q[{operand_lane[i], old_lane[i]}];
  end

  // ARITHMETIC
  // Both values are sign-extended from the top operand byte and cleared below the operand,
  // which keeps their order for signed and unsigned compares alike.
  logic [7:0] sign_select;
  logic [7:0] operand_signs;
  logic [7:0] old_signs;
  logic [7:0] operand_sign_start;
  logic [7:0] old_sign_start;
  logic [7:0] operand_extend;
  logic [7:0] old_extend;
  logic [63:0] operand_ext;
  logic [63:0] old_ext;
  logic [63:0] sum;
  logic operand_bigger;
  logic pick_operand;
  logic [63:0] arith_result;

  assign sign_select = byte_mask_q & ~(byte_mask_q >> 1);

  for (genvar b = 0; b < 8; b++) begin : g_signs
    assign operand_signs[b] = operand_lane[8*b + 7];
    assign old_signs[b] = old_lane[8*b + 7];
  end

  assign operand_sign_start = (operand_signs & sign_select) << 1;
  assign old_sign_start = (old_signs & sign_select) << 1;

  for (genvar b = 0; b < 8; b++) begin : g_extend
    assign operand_extend[b] = |operand_sign_start[b:0];
    assign old_extend[b] = |old_sign_start[b:0];
    assign operand_ext[8*b +: 8] = (operand_lane[8*b +: 8] & bit_mask[8*b +: 8]) | {8{operand_extend[b]}};
    assign old_ext[8*b +: 8] = (old_lane[8*b +: 8] & bit_mask[8*b +: 8]) | {8{old_extend[b]}};
  end

  assign sum = operand_ext + (add_q ? old_ext : ~old_ext);
  assign operand_bigger = (operand_ext[63] == old_ext[63]) ? !sum[63] : (unsigned_q == operand_ext[63]);
  assign pick_operand = take_max_q == operand_bigger;
  assign arith_result = add_q ? sum : (pick_operand ? operand_lane : old_lane);

  // COMPARE AND SWAP
  logic compare_equal;
  logic [63:0] swap_value;

  assign compare_equal = ((old_lane ^ operand_lane) & bit_mask) == 64'd0;

  always_comb begin
    swap_value = swap_lane_data;
    if (swap_shift_q[0])
      swap_value = swap_left_q ? swap_lane_data << 8 : swap_lane_data >> 8;
    if (swap_shift_q[1])
      swap_value = swap_left_q ? swap_lane_data << 16 : swap_lane_data >> 16;
    if (swap_shift_q[2])
      swap_value = swap_left_q ? swap_lane_data << 32 : swap_lane_data >> 32;
  end

  // MERGE
  logic [63:0] lane_result;
  logic [63:0] merged_lane;
  logic [DATA_W-1:0] atomic_word;
  logic [DATA_W-1:0] written_word;

  always_comb begin
    if (logical_q)
      lane_result = logic_result;
    else if (cas_q)
      lane_result = compare_equal ? swap_value : old_lane;
    else
      lane_result = arith_result;
  end

  assign merged_lane = (lane_result & bit_mask) | (old_lane & ~bit_mask);

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign atomic_word[64*k +: 64] = lane_q[k] ? merged_lane : old_word_q[64*k +: 64];
  end

  for (genvar b = 0; b < STRB_W; b++) begin : g_write
    assign written_word[8*b +: 8] = strb_q[b] ? operand_q[8*b +: 8] : old_word_q[8*b +: 8];
  end

  assign new_word = atomic_q ? atomic_word : written_word;

endmodule

// Reorder buffer: entry allocation, response fill and in-order R and B return.
module rme_link_rob
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ALLOCATION
  input  logic               alloc_valid,
  input  logic [3:0]         alloc_id,
  input  logic               alloc_last,
  input  logic               alloc_has_r,
  input  logic               alloc_has_b,
  input  logic [1:0]         alloc_error,
  input  logic [1:0]         alloc_socket,
  output logic               alloc_ready,
  output logic [ROB_W-1:0]   alloc_index,

  // LOCAL RESPONSES
  input  logic               local_valid,
  input  logic [ROB_W-1:0]   local_tag,
  input  logic [1:0]         local_status,
  input  logic [DATA_W-1:0]  local_data,

  // REMOTE RESPONSES
  input  logic               remote_valid,
  input  logic               remote_fill,
  input  logic [1:0]         remote_source,
  input  logic [ROB_W-1:0]   remote_tag,
  input  logic [1:0]         remote_status,
  input  logic [DATA_W-1:0]  remote_data,
  output logic               remote_take,

  // SWEEP OF ONE SOCKET
  input  logic               sweep_valid,
  input  logic [1:0]         sweep_socket,

  // AXI READ DATA
  output logic [3:0]         axi_rid,
  output logic [DATA_W-1:0]  axi_rdata,
  output logic [1:0]         axi_rresp,
  output logic               axi_rlast,
  output logic               axi_rvalid,
  input  logic               axi_rready,

  // AXI WRITE RESPONSE
  output logic [3:0]         axi_bid,
  output logic [1:0]         axi_bresp,
  output logic               axi_bvalid,
  input  logic               axi_bready
);

  localparam int ENTRIES = 1 << ROB_W;

  // ENTRY STATE
  logic [ENTRIES-1:0] waiting;                  // response outstanding
  logic [ENTRIES-1:0] entry_has_r;
  logic [ENTRIES-1:0] entry_has_b;
  logic [ENTRIES-1:0] entry_last;
  logic [3:0]         entry_id [ENTRIES];
  logic [1:0]         entry_status [ENTRIES];
  logic [1:0]         entry_socket [ENTRIES];   // destination of the beat

  // POINTERS
  // Entries are allocated in order and stay allocated until both return pointers have
  // passed them. Pointers carry a wrap bit, so a full ring is told from an empty one. The
  // return pointers also have one-hot copies, which select entries without a decoder.
  logic [ROB_W:0]     alloc_pointer;
  logic [ROB_W:0]     r_pointer;
  logic [ROB_W:0]     b_pointer;
  logic [ENTRIES-1:0] r_select;
  logic [ENTRIES-1:0] b_select;

  wire [ROB_W:0] r_distance = alloc_pointer - r_pointer;
  wire [ROB_W:0] b_distance = alloc_pointer - b_pointer;

  assign alloc_index = alloc_pointer[ROB_W-1:0];

  // Ready is registered and raised only while two entries are free, so it still holds after
  // an allocation in the cycle that sets it. One entry of the 128 is given up for timing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
    end else begin
      alloc_ready <= (r_distance < (ROB_W+1)'(ENTRIES - 1)) & (b_distance < (ROB_W+1)'(ENTRIES - 1));
    end
  end

  // RESPONSE FILL
  // Local responses come every cycle they are valid and cannot wait, so remote responses
  // are taken only in cycles without one. A response is dropped when its entry is not
  // waiting (one sent before a reset), when a remote one names an entry of another socket,
  // and when remote_fill refuses it.
  assign remote_take = remote_valid & !local_valid;

  wire               fill_valid = local_valid | (remote_valid & remote_fill);
  wire [ROB_W-1:0]   fill_tag = local_valid ? local_tag : remote_tag;
  wire [1:0]         fill_status = local_valid ? local_status : remote_status;
  wire [DATA_W-1:0]  fill_data = local_valid ? local_data : remote_data;
  logic [ENTRIES-1:0] fill_hit;
  logic               fill_write;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_hit[i] = fill_valid & (fill_tag == ROB_W'(i)) & waiting[i]
                  & (local_valid | (entry_socket[i] == remote_source));
    end
  end

  assign fill_write = |fill_hit;

  // SWEEP
  // A waiting entry holds SLVERR until its response writes the real status, so a sweep only
  // ends the wait of every entry that waits for the swept socket. A fill of such an entry
  // in the sweep cycle still writes its status and word, which leaves a whole answer.
  logic [ENTRIES-1:0] sweep_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sweep_hit[i] = sweep_valid & (entry_socket[i] == sweep_socket) & waiting[i];
    end
  end

  // RETURN LOOKUP
  logic       r_has;
  logic       r_done;
  logic [3:0] r_id;
  logic [1:0] r_status;
  logic       r_last;
  logic       b_has;
  logic       b_done;
  logic [3:0] b_id;
  logic [1:0] b_status;
  logic       b_last;

  always_comb begin
    r_has = 1'b0;
    r_done = 1'b0;
    r_id = '0;
    r_status = '0;
    r_last = 1'b0;
    b_has = 1'b0;
    b_done = 1'b0;
    b_id = '0;
    b_status = '0;
    b_last = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      r_has |= r_select[i] & entry_has_r[i];
      r_done |= r_select[i] & entry_has_r[i] & !waiting[i];
      r_id |= entry_id[i] & {4{r_select[i]}};
      r_status |= entry_status[i] & {2{r_select[i]}};
      r_last |= r_select[i] & entry_last[i];
      b_has |= b_select[i] & entry_has_b[i];
      b_done |= b_select[i] & entry_has_b[i] & !waiting[i];
      b_id |= entry_id[i] & {4{b_select[i]}};
      b_status |= entry_status[i] & {2{b_select[i]}};
      b_last |= b_select[i] & entry_last[i];
    end
  end

  logic s1_valid;
  logic r_space;

  wire [ROB_W-1:0] r_entry = r_pointer[ROB_W-1:0];
  wire             r_empty = r_pointer == alloc_pointer;
  wire             r_issue = !r_empty & r_done & r_space;
  wire             r_step = !r_empty & (!r_has | r_issue);

  // DATA STORE
  logic [DATA_W-1:0] ram_read_data;

  // The read clocks run while the R return has an entry to pass and the write clocks in a
  // cycle with a response, which keeps the 128-entry lookups off the clock gates' enables.
  logic ram_read_clock_enable;
  logic ram_write_clock_enable;

  assign ram_read_clock_enable = !r_empty;
  assign ram_write_clock_enable = fill_valid;

  rme_rob_ram u_ram (
    .clk                (clk),
    .scan_en            (scan_en),
    .read_clock_enable  (ram_read_clock_enable),
    .read_enable        (r_issue),
    .read_address       (r_entry),
    .read_data          (ram_read_data),
    .write_clock_enable (ram_write_clock_enable),
    .write_enable       (fill_write),
    .write_address      (fill_tag),
    .write_data         (fill_data)
  );

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc_valid & (alloc_index == ROB_W'(i))) begin
          waiting[i] <= alloc_error == RESP_OKAY;
        end else if (fill_hit[i] | sweep_hit[i]) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      entry_has_r[alloc_index] <= alloc_has_r;
      entry_has_b[alloc_index] <= alloc_has_b;
      entry_last[alloc_index] <= alloc_last;
      entry_id[alloc_index] <= alloc_id;
      entry_socket[alloc_index] <= alloc_socket;
    end
  end

  wire [1:0] alloc_status = (alloc_error == RESP_OKAY) ? RESP_SLVERR : alloc_error;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_valid & (alloc_index == ROB_W'(i))) begin
        entry_status[i] <= alloc_status;
      end else if (fill_hit[i]) begin
        entry_status[i] <= fill_status;
      end
    end
  end

  // R RETURN
  // Stage 1 is the macro's read register, which holds its word until the next read, so a
  // read is issued only when stage 1 is empty or moves on in this cycle. Every answer other
  // than OKAY carries zero data, so the word is dropped on the status alone. That covers the
  // beats refused here and the swept entries, whose word is never written.
  // The master's ready loads only the R registers. Stage 1 moves on while the skid register
  // is empty, and a beat that finds the R registers held waits there and goes out first.
  logic [3:0] s1_id;
  logic [1:0] s1_status;
  logic       s1_last;
  logic       s1_zero;

  logic              r_skid_valid;
  logic [3:0]        r_skid_id;
  logic [1:0]        r_skid_resp;
  logic              r_skid_last;
  logic [DATA_W-1:0] r_skid_data;

  wire              s1_move = s1_valid & !r_skid_valid;
  wire              r_free = !axi_rvalid | axi_rready;
  wire [DATA_W-1:0] s1_data = s1_zero ? '0 : ram_read_data;

  assign r_space = !s1_valid | s1_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      r_pointer <= '0;
      r_select <= ENTRIES'(1);
      s1_valid <= 1'b0;
      r_skid_valid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (r_step) begin
        r_pointer <= r_pointer + 1'b1;
        r_select <= {r_select[ENTRIES-2:0], r_select[ENTRIES-1]};
      end
      s1_valid <= r_issue | (s1_valid & !s1_move);
      if (r_skid_valid) begin
        r_skid_valid <= !axi_rready;
      end else begin
        r_skid_valid <= s1_move & !r_free;
      end
      if (r_skid_valid | s1_move) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_issue) begin
      s1_id <= r_id;
      s1_status <= r_status;
      s1_last <= r_last;
      s1_zero <= r_status != RESP_OKAY;
    end
  end

  // The skid register copies stage 1 whenever it is empty, so its enable is a register's.
  always_ff @(posedge clk) begin
    if (s1_valid & !r_skid_valid) begin
      r_skid_id <= s1_id;
      r_skid_resp <= s1_status;
      r_skid_last <= s1_last;
      r_skid_data <= s1_data;
    end
  end

  // The R registers load every cycle. Their next contents for a taken beat and for a held
  // one are both set up from registers, and the master's ready only picks one of them, so it
  // meets a single multiplexer ahead of each register.
  wire r_load_taken = r_skid_valid | s1_move;
  wire r_load_held = s1_move & !axi_rvalid;

  wire [3:0]        r_taken_id = r_skid_valid ? r_skid_id : s1_id;
  wire [1:0]        r_taken_resp = r_skid_valid ? r_skid_resp : s1_status;
  wire              r_taken_last = r_skid_valid ? r_skid_last : s1_last;
  wire [DATA_W-1:0] r_taken_data = r_skid_valid ? r_skid_data : s1_data;

  wire [3:0]        r_next_taken_id = r_load_taken ? r_taken_id : axi_rid;
  wire [1:0]        r_next_taken_resp = r_load_taken ? r_taken_resp : axi_rresp;
  wire              r_next_taken_last = r_load_taken ? r_taken_last : axi_rlast;
  wire [DATA_W-1:0] r_next_taken_data = r_load_taken ? r_taken_data : axi_rdata;

  wire [3:0]        r_next_held_id = r_load_held ? s1_id : axi_rid;
  wire [1:0]        r_next_held_resp = r_load_held ? s1_status : axi_rresp;
  wire              r_next_held_last = r_load_held ? s1_last : axi_rlast;
  wire [DATA_W-1:0] r_next_held_data = r_load_held ? s1_data : axi_rdata;

  always_ff @(posedge clk) begin
    axi_rid <= axi_rready ? r_next_taken_id : r_next_held_id;
    axi_rresp <= axi_rready ? r_next_taken_resp : r_next_held_resp;
    axi_rlast <= axi_rready ? r_next_taken_last : r_next_held_last;
    axi_rdata <= axi_rready ? r_next_taken_data : r_next_held_data;
  end

  // B RETURN
  // Beats of a write burst retire one per cycle and keep the worst status, and the last
  // beat sends the single B. As on R, the master's ready loads only the B registers, and a
  // B that finds them held waits in a skid register.
  logic [1:0] b_worst;
  logic       b_skid_valid;
  logic [3:0] b_skid_id;
  logic [1:0] b_skid_resp;

  wire       b_empty = b_pointer == alloc_pointer;
  wire [1:0] b_merged = (b_status > b_worst) ? b_status : b_worst;
  wire       b_free = !axi_bvalid | axi_bready;
  wire       b_emit = !b_empty & b_done & b_last & !b_skid_valid;
  wire       b_merge = !b_empty & b_done & !b_last;
  wire       b_step = !b_empty & (!b_has | b_merge | b_emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_pointer <= '0;
      b_select <= ENTRIES'(1);
      b_worst <= RESP_OKAY;
      b_skid_valid <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      if (b_step) begin
        b_pointer <= b_pointer + 1'b1;
        b_select <= {b_select[ENTRIES-2:0], b_select[ENTRIES-1]};
      end
      if (b_emit) begin
        b_worst <= RESP_OKAY;
      end else if (b_merge) begin
        b_worst <= b_merged;
      end
      if (b_skid_valid) begin
        b_skid_valid <= !axi_bready;
      end else begin
        b_skid_valid <= b_emit & !b_free;
      end
      if (b_skid_valid | b_emit) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!b_skid_valid) begin
      b_skid_id <= b_id;
      b_skid_resp <= b_merged;
    end
  end

  // As on R, the master's ready only picks between two next contents of the B registers.
  wire       b_load_taken = b_skid_valid | b_emit;
  wire       b_load_held = b_emit & !axi_bvalid;
  wire [3:0] b_next_taken_id = b_load_taken ? (b_skid_valid ? b_skid_id : b_id) : axi_bid;
  wire [1:0] b_next_taken_resp = b_load_taken ? (b_skid_valid ? b_skid_resp : b_merged) : axi_bresp;
  wire [3:0] b_next_held_id = b_load_held ? b_id : axi_bid;
  wire [1:0] b_next_held_resp = b_load_held ? b_merged : axi_bresp;

  always_ff @(posedge clk) begin
    axi_bid <= axi_bready ? b_next_taken_id : b_next_held_id;
    axi_bresp <= axi_bready ? b_next_taken_resp : b_next_held_resp;
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks count from the first reset of four edges or more. From a
  // random start the reset registers can read low for up to three edges, and
  // high again, before the reset input reaches them, with undefined state.
  int unsigned reset_edges;
  logic reset_seen;
  initial begin
    reset_edges = 0;
    reset_seen = 1'b0;
  end
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_edges <= 0;
    end
  end

  // A sweep in the allocation cycle must not meet the new entry, so a free entry never waits.
  allocation_over_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(alloc_valid && waiting[alloc_index]));

  // A macro port enabled while its clock is stopped would lose the read or the write.
  read_clock_stopped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(r_issue && !ram_read_clock_enable));
  write_clock_stopped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(fill_write && !ram_write_clock_enable));
`endif

endmodule

// Lock table of the bank: owners of read-modify-writes and the requests held behind them.
module rme_bank_lock_table
  import rme_pkg::*;
#(
  parameter int ENTRIES = 16,
  parameter int PAYLOAD_W = 8
) (
  input  logic clk,
  input  logic rst_n,

  // lookup of the input register
  input  logic lookup_valid,
  input  logic [ROW_W-1:0] lookup_row,
  output logic [ENTRIES-1:0] lookup_match,
  output logic has_free,
  output logic [ENTRIES-1:0] free_onehot,

  // allocation, always from the input register
  input  logic allocate,
  input  logic allocate_owner,
  input  logic allocate_lane,
  input  logic allocate_rmw,
  input  logic allocate_store,
  input  logic [PAYLOAD_W-1:0] allocate_payload,

  // write-back of an owner in its last cycle
  input  logic release_valid,
  input  logic [ENTRIES-1:0] release_onehot,

  // candidate held request
  input  logic [1:0] lane_ready,
  output logic pick_valid,
  output logic replay_valid,
  output logic starve,
  output logic [ENTRIES-1:0] select_onehot,
  output logic [ROW_W-1:0] select_row,
  output logic select_lane,
  output logic select_rmw,
  output logic select_store,
  output logic [PAYLOAD_W-1:0] select_payload,
  input  logic take
);

  localparam int WAIT_LIMIT = 16;
  localparam int WAIT_W = $clog2(WAIT_LIMIT + 1);

  // ENTRIES
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] owner;
  logic [ENTRIES-1:0] lane;
  logic [ENTRIES-1:0] rmw;
  logic [ENTRIES-1:0] store;
  logic [ROW_W-1:0] row [ENTRIES];
  logic [PAYLOAD_W-1:0] payload [ENTRIES];
  logic [WAIT_W-1:0] wait_count [ENTRIES];

  // ENTRY WRITES
  // Everything but valid and owner is written into the free entry whenever the input
  // register holds a request, which keeps the accept decision off these enables.
  logic [ENTRIES-1:0] write_free;

  assign write_free = free_onehot & {ENTRIES{lookup_valid}};

  // PAIR STATE
  // Kept once per pair of entries, so a table of 32 needs 496 bits of each.
  logic [ENTRIES-1:0] same_word [ENTRIES];  // [i][j]: i and j hold the same word
  logic [ENTRIES-1:0] ahead [ENTRIES];      // [i][j]: j was allocated before i

  for (genvar i = 0; i < ENTRIES; i++) begin : g_first
    for (genvar j = 0; j < ENTRIES; j++) begin : g_second
      if (i < j) begin : g_pair
        logic same_q;
        logic first_q;  // i was allocated before j

        always_ff @(posedge clk) begin
          if (write_free[i]) begin
            same_q <= lookup_match[j];
            first_q <= 1'b0;
          end else if (write_free[j]) begin
            same_q <= lookup_match[i];
            first_q <= 1'b1;
          end
        end

        assign same_word[i][j] = same_q;
        assign same_word[j][i] = same_q;
        assign ahead[i][j] = !first_q;
        assign ahead[j][i] = first_q;
      end else if (i == j) begin : g_self
        assign same_word[i][j] = 1'b0;
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // LOOKUP
  for (genvar i = 0; i < ENTRIES; i++) begin : g_lookup
    assign lookup_match[i] = valid[i] && (row[i] == lookup_row);
  end

  // FREE ENTRY
  always_comb begin
    free_onehot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i])
        free_onehot = ENTRIES'(1) << i;
    end
  end

  assign has_free = !(&valid);

  // CANDIDATES
  // A held request is ready when no valid entry to its word is older.
  // The only one to replay in a release cycle is the held request whose sole blocker is the releasing owner.
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] replay;
  logic [ENTRIES-1:0] blockers [ENTRIES];

  assign held = valid & ~owner;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
    logic lane_open;

    assign blockers[i] = valid & same_word[i] & ahead[i];
    assign lane_open = lane_ready[lane[i]];
    assign ready[i] = held[i] && !(|blockers[i]);
    assign eligible[i] = ready[i] && lane_open;
    assign pick[i] = eligible[i] && !(|(eligible & ahead[i]));
    assign replay[i] = held[i] && !store[i] && lane_open && release_valid
                       && (|(blockers[i] & release_onehot)) && !(|(blockers[i] & ~release_onehot));
  end

  // STARVATION
  // A request stays ready until it is accepted, so a held entry whose count has reached
  // WAIT_LIMIT is still ready, and starve comes from registers alone. While starve is high
  // only such requests are accepted, the oldest first.
  logic [ENTRIES-1:0] waited;
  logic [ENTRIES-1:0] urgent;
  logic [ENTRIES-1:0] urgent_pick;

  assign urgent = waited & held;
  assign starve = |urgent;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_wait
    assign waited[i] = wait_count[i] == WAIT_W'(WAIT_LIMIT);
    assign urgent_pick[i] = urgent[i] && !(|(urgent & ahead[i])) && lane_ready[lane[i]];

    always_ff @(posedge clk) begin
      if (write_free[i])
        wait_count[i] <= '0;
      else if (ready[i] && !waited[i] && !(take && select_onehot[i]))
        wait_count[i] <= wait_count[i] + 1'b1;
    end
  end

  assign pick_valid = starve ? |urgent_pick : |eligible;
  assign replay_valid = |replay;
  assign select_onehot = release_valid ? replay : (starve ? urgent_pick : pick);

  // SELECTED ENTRY
  always_comb begin
    select_row = '0;
    select_lane = 1'b0;
    select_rmw = 1'b0;
    select_store = 1'b0;
    select_payload = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_row = select_row | (row[i] & {ROW_W{select_onehot[i]}});
      select_lane = select_lane | (lane[i] & select_onehot[i]);
      select_rmw = select_rmw | (rmw[i] & select_onehot[i]);
      select_store = select_store | (store[i] & select_onehot[i]);
      select_payload = select_payload | (payload[i] & {PAYLOAD_W{select_onehot[i]}});
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      owner <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && free_onehot[i]) begin
          valid[i] <= 1'b1;
          owner[i] <= allocate_owner;
        end else if (release_valid && release_onehot[i]) begin
          valid[i] <= 1'b0;
          owner[i] <= 1'b0;
        end else if (take && select_onehot[i]) begin
          valid[i] <= select_rmw;
          owner[i] <= select_rmw;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_free[i]) begin
        row[i] <= lookup_row;
        lane[i] <= allocate_lane;
        rmw[i] <= allocate_rmw;
        store[i] <= allocate_store;
        payload[i] <= allocate_payload;
      end
    end
  end

endmodule

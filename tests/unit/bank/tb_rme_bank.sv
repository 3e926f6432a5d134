// Unit testbench of rme_bank against a per-word reference model.
module tb_rme_bank;
  import rme_pkg::*;

  parameter int LOCK_ENTRIES = 16;

  localparam int TIMEOUT = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic req_valid = 1'b0;
  logic req_lane;
  logic [ROW_W-1:0] req_row;
  logic [1:0] req_cmd;
  logic [3:0] req_atop;
  logic [1:0] req_size;
  logic [4:0] req_offset;
  logic [TAG_W-1:0] req_tag;
  logic [STRB_W-1:0] req_strb;
  logic [DATA_W-1:0] req_data;
  logic req_credit;
  logic rsp_ann_l;
  logic rsp_ann_r;
  logic rsp_gnt_l = 1'b0;
  logic rsp_gnt_r = 1'b0;
  logic [TAG_W-1:0] rsp_l_tag;
  logic [1:0] rsp_l_status;
  logic [DATA_W-1:0] rsp_l_data;
  logic [TAG_W-1:0] rsp_r_tag;
  logic [1:0] rsp_r_status;
  logic [DATA_W-1:0] rsp_r_data;
  logic [3:0] scan_out;

  rme_bank #(
    .LOCK_ENTRIES(LOCK_ENTRIES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_lane(req_lane),
    .req_row(req_row),
    .req_cmd(req_cmd),
    .req_atop(req_atop),
    .req_size(req_size),
    .req_offset(req_offset),
    .req_tag(req_tag),
    .req_strb(req_strb),
    .req_data(req_data),
    .req_credit(req_credit),
    .rsp_ann_l(rsp_ann_l),
    .rsp_ann_r(rsp_ann_r),
    .rsp_gnt_l(rsp_gnt_l),
    .rsp_gnt_r(rsp_gnt_r),
    .rsp_l_tag(rsp_l_tag),
    .rsp_l_status(rsp_l_status),
    .rsp_l_data(rsp_l_data),
    .rsp_r_tag(rsp_r_tag),
    .rsp_r_status(rsp_r_status),
    .rsp_r_data(rsp_r_data)
  );

  // REFERENCE MODEL
  // Requests to one word take effect in the order they reach the bank, so the model
  // runs at send time and the expected response is kept by tag.
  logic [DATA_W-1:0] memory [256];
  logic expect_valid [512];
  logic expect_lane [512];
  logic [1:0] expect_status [512];
  logic [DATA_W-1:0] expect_data [512];
  int errors = 0;
  int checked = 0;
  int outstanding = 0;

  function automatic logic [63:0] get_bytes(logic [DATA_W-1:0] word, int first, int count);
    logic [63:0] value = '0;
    for (int b = 0; b < count; b++)
      value[8*b +: 8] = word[8*(first + b) +: 8];
    return value;
  endfunction

  function automatic logic [63:0] sign_extend(logic [63:0] value, int count);
    logic [63:0] result = value;
    if (count < 8 && value[8*count - 1])
      result = value | ~((64'd1 << (8*count)) - 1);
    return result;
  endfunction

  function automatic void model(input logic [1:0] cmd, input logic [3:0] atop, input logic [1:0] size,
                                input logic [4:0] offset, input logic [STRB_W-1:0] strb,
                                input logic [DATA_W-1:0] data, inout logic [DATA_W-1:0] word,
                                output logic [1:0] status, output logic [DATA_W-1:0] response);
    int count;
    logic [63:0] old_value;
    logic [63:0] operand;
    logic [63:0] result;
    logic [63:0] old_signed;
    logic [63:0] operand_signed;

    count = 1 << size;
    status = RESP_OKAY;
    response = '0;
    case (cmd)
      CMD_READ: response = word;
      CMD_WRITE: begin
        for (int b = 0; b < STRB_W; b++)
          if (strb[b])
            word[8*b +: 8] = data[8*b +: 8];
      end
      CMD_ATOMIC: begin
        if (atop > ATOP_CAS || (offset % count) != 0) begin
          status = RESP_SLVERR;
        end else begin
          response = word;
          old_value = get_bytes(word, offset, count);
          operand = get_bytes(data, offset, count);
          old_signed = sign_extend(old_value, count);
          operand_signed = sign_extend(operand, count);
          case (atop)
            ATOP_ADD: result = old_value + operand;
            ATOP_CLR: result = old_value & ~operand;
            ATOP_EOR: result = old_value ^ operand;
            ATOP_SET: result = old_value | operand;
            ATOP_SMAX: result = ($signed(operand_signed) > $signed(old_signed)) ? operand : old_value;
            ATOP_SMIN: result = ($signed(operand_signed) < $signed(old_signed)) ? operand : old_value;
            ATOP_UMAX: result = (operand > old_value) ? operand : old_value;
            ATOP_UMIN: result = (operand < old_value) ? operand : old_value;
            ATOP_SWAP: result = operand;
            default: result = (old_value == operand) ? get_bytes(data, offset ^ count, count) : old_value;
          endcase
          for (int b = 0; b < count; b++)
            word[8*(offset + b) +: 8] = result[8*b +: 8];
        end
      end
      default: status = RESP_SLVERR;
    endcase
  endfunction

  // STIMULUS
  typedef struct {
    int gap;
    logic lane;
    logic [ROW_W-1:0] row;
    logic [1:0] cmd;
    logic [3:0] atop;
    logic [1:0] size;
    logic [4:0] offset;
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
    bit watch;
  } stimulus_t;

  stimulus_t queue [$];
  int credits = BANK_IQ_DEPTH;
  int next_tag = 0;
  int watch_tag = -1;
  int watch_sent;

  always @(posedge clk) begin
    stimulus_t item;
    logic [1:0] status;
    logic [DATA_W-1:0] response;

    if (req_credit)
      credits = credits + 1;
    req_valid <= 1'b0;
    if (rst_n && queue.size() > 0) begin
      if (queue[0].gap > 0) begin
        queue[0].gap = queue[0].gap - 1;
      end else if (credits > 0 && !expect_valid[next_tag]) begin
        item = queue.pop_front();
        credits = credits - 1;
        req_valid <= 1'b1;
        req_lane <= item.lane;
        req_row <= item.row;
        req_cmd <= item.cmd;
        req_atop <= item.atop;
        req_size <= item.size;
        req_offset <= item.offset;
        req_tag <= TAG_W'(next_tag);
        req_strb <= item.strb;
        req_data <= item.data;
        model(item.cmd, item.atop, item.size, item.offset, item.strb, item.data, memory[item.row], status, response);
        expect_valid[next_tag] = 1'b1;
        expect_lane[next_tag] = item.lane;
        expect_status[next_tag] = status;
        expect_data[next_tag] = response;
        if (item.watch) begin
          watch_tag = next_tag;
          watch_sent = cycle;
        end
        next_tag = (next_tag + 1) % 512;
        outstanding = outstanding + 1;
      end
    end
  end

  function automatic logic [DATA_W-1:0] random_word();
    logic [DATA_W-1:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = $urandom;
    return word;
  endfunction

  task automatic push(input int gap, input logic lane, input logic [ROW_W-1:0] row, input logic [1:0] cmd,
                      input logic [3:0] atop, input logic [1:0] size, input logic [4:0] offset,
                      input logic [STRB_W-1:0] strb, input logic [DATA_W-1:0] data);
    stimulus_t item;
    item.gap = gap;
    item.lane = lane;
    item.row = row;
    item.cmd = cmd;
    item.atop = atop;
    item.size = size;
    item.offset = offset;
    item.strb = strb;
    item.data = data;
    item.watch = 1'b0;
    queue.push_back(item);
  endtask

  task automatic read(input int gap, input logic lane, input logic [ROW_W-1:0] row);
    push(gap, lane, row, CMD_READ, 4'd0, 2'd0, 5'd0, '0, '0);
  endtask

  task automatic store(input int gap, input logic lane, input logic [ROW_W-1:0] row, input logic [DATA_W-1:0] data);
    push(gap, lane, row, CMD_WRITE, 4'd0, 2'd0, 5'd0, '1, data);
  endtask

  task automatic atomic(input int gap, input logic lane, input logic [ROW_W-1:0] row, input logic [3:0] atop,
                        input logic [1:0] size, input logic [4:0] offset, input logic [DATA_W-1:0] data);
    logic [STRB_W-1:0] strb;
    strb = ((STRB_W'(1) << (1 << size)) - 1) << offset;
    if (atop == ATOP_CAS)
      strb = strb | (((STRB_W'(1) << (1 << size)) - 1) << (offset ^ (1 << size)));
    push(gap, lane, row, CMD_ATOMIC, atop, size, offset, strb, data);
  endtask

  // RESPONSE LANES
  // Grants follow the announces as early as the contract allows, unless withheld or thinned.
  int announced [2] = '{0, 0};
  int granted [2] = '{0, 0};
  int taken [2] = '{0, 0};
  bit grant_hold [2] = '{1'b0, 1'b0};
  int grant_percent = 100;
  int announce_cycles [$];

  task automatic check_response(input int lane, input logic [TAG_W-1:0] tag, input logic [1:0] status,
                                input logic [DATA_W-1:0] data);
    checked = checked + 1;
    if (!expect_valid[tag]) begin
      $error("cycle %0d: lane %0d returned tag %0d that is not outstanding", cycle, lane, tag);
      errors = errors + 1;
    end else if (expect_lane[tag] != lane[0] || expect_status[tag] !== status || expect_data[tag] !== data) begin
      $error("cycle %0d: tag %0d lane %0d status %0d data %h, expected lane %0d status %0d data %h",
             cycle, tag, lane, status, data, expect_lane[tag], expect_status[tag], expect_data[tag]);
      errors = errors + 1;
    end
    expect_valid[tag] = 1'b0;
    outstanding = outstanding - 1;
  endtask

  always @(posedge clk) begin
    if (rsp_gnt_l) begin
      check_response(0, rsp_l_tag, rsp_l_status, rsp_l_data);
      taken[0] = taken[0] + 1;
    end
    if (rsp_gnt_r) begin
      check_response(1, rsp_r_tag, rsp_r_status, rsp_r_data);
      taken[1] = taken[1] + 1;
    end
    if (rsp_ann_l) begin
      announced[0] = announced[0] + 1;
      announce_cycles.push_back(cycle);
    end
    if (rsp_ann_r) begin
      announced[1] = announced[1] + 1;
      announce_cycles.push_back(cycle);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (announced[lane] - taken[lane] > BANK_OQ_DEPTH) begin
        $error("cycle %0d: lane %0d has %0d responses waiting", cycle, lane, announced[lane] - taken[lane]);
        errors = errors + 1;
      end
    end
    rsp_gnt_l <= 1'b0;
    rsp_gnt_r <= 1'b0;
    if (!grant_hold[0] && announced[0] > granted[0] && ($urandom % 100) < grant_percent) begin
      rsp_gnt_l <= 1'b1;
      granted[0] = granted[0] + 1;
    end
    if (!grant_hold[1] && announced[1] > granted[1] && ($urandom % 100) < grant_percent) begin
      rsp_gnt_r <= 1'b1;
      granted[1] = granted[1] + 1;
    end
  end

  // EVENT COUNTS
  int seen_input_replay = 0;
  int seen_held_replay = 0;
  int seen_held_accept = 0;
  int seen_hold = 0;
  int seen_table_full = 0;
  int seen_starve = 0;
  int seen_lane_full = 0;
  int seen_store_behind_release = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_scheduler.in_accept && dut.u_scheduler.in_replay)
        seen_input_replay++;
      if (dut.u_scheduler.entry_accept && dut.u_scheduler.port_busy)
        seen_held_replay++;
      if (dut.u_scheduler.entry_accept && !dut.u_scheduler.port_busy)
        seen_held_accept++;
      if (dut.u_scheduler.in_hold)
        seen_hold++;
      if (dut.u_scheduler.in_hold && dut.u_scheduler.in_behind_release && dut.u_scheduler.in_store)
        seen_store_behind_release++;
      if (&dut.u_lock_table.valid)
        seen_table_full++;
      if (dut.u_lock_table.starve)
        seen_starve++;
      if (dut.u_scheduler.lane_ready != 2'b11)
        seen_lane_full++;
    end
  end

  // CREDIT CHECK
  always @(posedge clk) begin
    if (rst_n && req_valid && dut.u_input_queue.head_valid
        && dut.u_input_queue.tail_count == 2'(BANK_IQ_DEPTH - 1)) begin
      $error("cycle %0d: request sent to a full input queue", cycle);
      errors = errors + 1;
    end
  end

  // PORT CHECK
  // The write-back takes the SRAM port, so only a replay or an error answer may be accepted then.
  always @(posedge clk) begin
    if (rst_n && dut.u_scheduler.port_busy && dut.u_scheduler.accept_valid
        && !(dut.u_scheduler.in_replay && dut.u_scheduler.in_accept)
        && !dut.u_scheduler.entry_accept && !dut.u_scheduler.accept_error) begin
      $error("cycle %0d: accept in a write-back cycle that is not a replay", cycle);
      errors = errors + 1;
    end
  end

  // SEQUENCES
  task automatic wait_idle(input string name);
    int start;
    start = cycle;
    while (queue.size() > 0 || outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT / 4) begin
        $error("%s: %0d requests still queued and %0d outstanding after %0d cycles", name, queue.size(),
               outstanding, cycle - start);
        errors = errors + 1;
        $finish;
      end
    end
    repeat (4) @(posedge clk);
    $display("%s done at cycle %0d, %0d responses checked", name, cycle, checked);
  endtask

  task automatic fill_memory();
    for (int row = 0; row < 256; row++)
      store(0, row[0], ROW_W'(row), random_word());
    wait_idle("fill");
  endtask

  task automatic plain_reads_and_writes();
    for (int i = 0; i < 200; i++) begin
      if ($urandom % 2)
        read($urandom % 2, $urandom % 2, ROW_W'($urandom % 32));
      else
        store($urandom % 2, $urandom % 2, ROW_W'($urandom % 32), random_word());
    end
    wait_idle("reads and full writes");
  endtask

  task automatic partial_writes();
    logic [STRB_W-1:0] strb;
    for (int i = 0; i < 200; i++) begin
      case (i % 4)
        0: strb = STRB_W'($urandom);
        1: strb = STRB_W'(1) << ($urandom % 32);
        2: strb = 32'h00ff_ff00;
        default: strb = 32'hffff_0000 | STRB_W'($urandom % 2);
      endcase
      push($urandom % 2, $urandom % 2, ROW_W'($urandom % 8), CMD_WRITE, 4'd0, 2'd0, 5'd0, strb, random_word());
      if (i % 5 == 0)
        read(0, $urandom % 2, ROW_W'($urandom % 8));
    end
    push(0, 0, 8'd3, CMD_WRITE, 4'd0, 2'd0, 5'd0, 32'h0000_0000, random_word());
    read(0, 1, 8'd3);
    wait_idle("partial writes");
  endtask

  // Each atop at every size, at the lowest, second, middle and highest operand offsets.
  task automatic every_atomic();
    logic [DATA_W-1:0] operand;
    logic [63:0] old_value;
    int count;
    int offsets [4];
    for (int atop = 0; atop <= 9; atop++) begin
      for (int size = 0; size < 4; size++) begin
        count = 1 << size;
        offsets = '{0, count, 16, 32 - count};
        foreach (offsets[i]) begin
          operand = random_word();
          if (atop == ATOP_CAS && i % 2 == 0) begin
            old_value = get_bytes(memory[40 + size], offsets[i], count);
            for (int b = 0; b < count; b++)
              operand[8*(offsets[i] + b) +: 8] = old_value[8*b +: 8];
          end
          atomic(0, $urandom % 2, ROW_W'(40 + size), 4'(atop), 2'(size), 5'(offsets[i]), operand);
          read(0, 0, ROW_W'(40 + size));
          wait_idle($sformatf("atop %0d size %0d offset %0d", atop, count, offsets[i]));
        end
      end
    end
  endtask

  // CAS hit and miss are steered explicitly; a hit needs the compare value to equal the old bytes.
  task automatic compare_and_swap();
    logic [DATA_W-1:0] operand;
    logic [63:0] old_value;
    int count;
    int offset;
    for (int i = 0; i < 64; i++) begin
      count = 1 << (i % 4);
      offset = (($urandom % 32) / (2 * count)) * 2 * count + ((i / 4) % 2) * count;
      operand = random_word();
      if (i % 8 < 4) begin
        old_value = get_bytes(memory[50], offset, count);
        for (int b = 0; b < count; b++)
          operand[8*(offset + b) +: 8] = old_value[8*b +: 8];
      end
      atomic(0, i % 2, 8'd50, ATOP_CAS, 2'(i % 4), 5'(offset), operand);
      wait_idle($sformatf("cas %0d", i));
    end
    read(0, 0, 8'd50);
    wait_idle("compare and swap");
  endtask

  task automatic error_answers();
    atomic(0, 0, 8'd60, 4'd10, 2'd0, 5'd0, random_word());
    atomic(0, 1, 8'd60, 4'd15, 2'd2, 5'd4, random_word());
    atomic(0, 0, 8'd60, ATOP_ADD, 2'd2, 5'd2, random_word());
    atomic(0, 1, 8'd60, ATOP_CAS, 2'd3, 5'd12, random_word());
    push(0, 0, 8'd60, 2'd3, 4'd0, 2'd0, 5'd0, '1, random_word());
    read(0, 1, 8'd60);
    wait_idle("error answers");
  endtask

  task automatic atomic_chain();
    int first;
    int length;
    logic [DATA_W-1:0] one;
    one = '0;
    one[64] = 1'b1;
    announce_cycles.delete();
    for (int i = 0; i < 64; i++)
      atomic(0, i % 2, 8'd70, ATOP_ADD, 2'd3, 5'd8, one);
    wait_idle("chain of 64 atomics");
    first = announce_cycles[0];
    length = announce_cycles[63] - first;
    $display("chain_cycles_per_atomic %0.2f (LOCK_ENTRIES %0d)", real'(length) / 63.0, LOCK_ENTRIES);
    if (length > 3 * 63) begin
      $error("chain of 64 atomics took %0d cycles between first and last announce", length);
      errors = errors + 1;
    end
  endtask

  // DR-1: atomic X to W, read R and atomic Z held, a new request in A+3, a held full-lane store.
  task automatic review_dr1();
    logic [DATA_W-1:0] operand;
    operand = random_word();
    atomic(0, 0, 8'd80, ATOP_ADD, 2'd2, 5'd4, operand);
    read(0, 1, 8'd80);
    atomic(0, 0, 8'd80, ATOP_EOR, 2'd3, 5'd16, random_word());
    read(0, 1, 8'd80);
    store(0, 0, 8'd80, random_word());
    atomic(0, 1, 8'd80, ATOP_SET, 2'd0, 5'd31, random_word());
    read(0, 0, 8'd80);
    wait_idle("DR-1 held read, atomic, store");
    atomic(0, 0, 8'd81, ATOP_ADD, 2'd2, 5'd0, operand);
    read(2, 1, 8'd81);
    atomic(0, 0, 8'd81, ATOP_SWAP, 2'd1, 5'd2, random_word());
    atomic(2, 1, 8'd81, ATOP_UMAX, 2'd1, 5'd6, random_word());
    store(2, 0, 8'd81, random_word());
    read(0, 1, 8'd81);
    wait_idle("DR-1 new request in A+3");
  endtask

  // DR-4: W = 5, V = 100, add 1 to W, V, W gives 5 -> 6 returning 5, then 6 -> 7 returning 6.
  task automatic review_dr4();
    logic [DATA_W-1:0] five;
    logic [DATA_W-1:0] hundred;
    logic [DATA_W-1:0] one;
    five = '0;
    five[7:0] = 8'd5;
    hundred = '0;
    hundred[7:0] = 8'd100;
    one = '0;
    one[0] = 1'b1;
    store(0, 0, 8'd90, five);
    store(0, 0, 8'd91, hundred);
    wait_idle("DR-4 set up");
    atomic(0, 0, 8'd90, ATOP_ADD, 2'd3, 5'd0, one);
    atomic(0, 1, 8'd91, ATOP_ADD, 2'd3, 5'd0, one);
    atomic(0, 0, 8'd90, ATOP_ADD, 2'd3, 5'd0, one);
    read(0, 1, 8'd90);
    read(0, 0, 8'd91);
    wait_idle("DR-4 bypass order");
    if (memory[90][63:0] != 64'd7 || memory[91][63:0] != 64'd101) begin
      $error("DR-4 model gives %0d and %0d", memory[90][63:0], memory[91][63:0]);
      errors = errors + 1;
    end
  endtask

  // DR-5: an atomic, then a read of another row that arrives three cycles later.
  task automatic review_dr5();
    for (int gap = 0; gap < 5; gap++) begin
      atomic(0, 0, 8'd100, ATOP_ADD, 2'd2, 5'd8, random_word());
      read(gap, 1, 8'd101);
      read(0, 0, 8'd100);
      wait_idle($sformatf("DR-5 gap %0d", gap));
    end
  endtask

  task automatic lane_full();
    grant_hold[1] = 1'b1;
    for (int i = 0; i < 12; i++) begin
      read(0, 1, ROW_W'(110 + i));
      atomic(0, 1, ROW_W'(110 + i % 3), ATOP_ADD, 2'd1, 5'd2, random_word());
    end
    for (int i = 0; i < 8; i++)
      read(0, 0, ROW_W'(120 + i));
    repeat (200) @(posedge clk);
    if (announced[1] - taken[1] != BANK_OQ_DEPTH) begin
      $error("lane R holds %0d responses with its grants withheld", announced[1] - taken[1]);
      errors = errors + 1;
    end
    grant_hold[1] = 1'b0;
    wait_idle("lane R queue full");
  endtask

  task automatic table_full();
    grant_hold[0] = 1'b1;
    for (int i = 0; i < LOCK_ENTRIES + 8; i++)
      atomic(0, 0, 8'd130, ATOP_ADD, 2'd0, 5'(i % 32), random_word());
    repeat (100) @(posedge clk);
    if (!(&dut.u_lock_table.valid)) begin
      $error("lock table not full with lane L withheld");
      errors = errors + 1;
    end
    grant_hold[0] = 1'b0;
    wait_idle("lock table full");
  endtask

  // A held full-lane store to an unowned word, while chains of atomics to three other words
  // keep every cycle a write-back cycle. Lane L is withheld for a few cycles so that the heads
  // of the four words become ready together, the store last, and no count nears the limit.
  task automatic starvation();
    bit store_seen;
    logic [ROW_W-1:0] word;
    watch_tag = -1;
    grant_hold[0] = 1'b1;
    for (int i = 0; i < BANK_OQ_DEPTH; i++)
      read(0, 0, ROW_W'(139));
    for (int w = 0; w < 4; w++) begin
      word = ROW_W'(140 + w);
      atomic(0, 1, word, ATOP_ADD, 2'd2, 5'd4, random_word());
      if (w < 3) begin
        atomic(0, 0, word, ATOP_ADD, 2'd2, 5'd4, random_word());
      end else begin
        store(0, 0, word, random_word());
        queue[$].watch = 1'b1;
      end
    end
    for (int i = 0; i < 300; i++)
      atomic(0, 0, ROW_W'(140 + i % 3), ATOP_ADD, 2'd2, 5'd4, random_word());
    while (watch_tag < 0 || cycle < watch_sent + 4)
      @(posedge clk);
    grant_hold[0] = 1'b0;
    store_seen = 1'b0;
    while (queue.size() > 0) begin
      @(posedge clk);
      if (!store_seen && !expect_valid[watch_tag]) begin
        store_seen = 1'b1;
        $display("held store answered %0d cycles after it was sent, %0d chain atomics still queued",
                 cycle - watch_sent, queue.size());
        if (queue.size() < 100) begin
          $error("held store waited for the chains to stop");
          errors = errors + 1;
        end
      end
    end
    wait_idle("starvation");
    if (!store_seen) begin
      $error("held store was not answered while the chains ran");
      errors = errors + 1;
    end
  endtask

  task automatic random_traffic(input int count, input int rows);
    logic [DATA_W-1:0] operand;
    int kind;
    int size;
    logic [1:0] cmd;
    for (int i = 0; i < count; i++) begin
      kind = $urandom % 100;
      size = $urandom % 4;
      operand = random_word();
      if (kind < 25)
        read($urandom % 3 == 0, $urandom % 2, ROW_W'(150 + $urandom % rows));
      else if (kind < 40)
        store($urandom % 3 == 0, $urandom % 2, ROW_W'(150 + $urandom % rows), operand);
      else if (kind < 55)
        push($urandom % 3 == 0, $urandom % 2, ROW_W'(150 + $urandom % rows), CMD_WRITE, 4'd0, 2'd0, 5'd0,
             STRB_W'($urandom), operand);
      else if (kind < 95)
        atomic($urandom % 3 == 0, $urandom % 2, ROW_W'(150 + $urandom % rows), 4'($urandom % 10), 2'(size),
               5'((($urandom % 32) >> size) << size), operand);
      else begin
        cmd = 2'($urandom % 4);
        push(0, $urandom % 2, ROW_W'(150 + $urandom % rows), cmd, 4'(10 + $urandom % 6), 2'(size),
             5'($urandom % 32), STRB_W'($urandom), operand);
      end
    end
    wait_idle($sformatf("random %0d on %0d rows", count, rows));
  endtask

  // MAIN
  initial begin
    for (int i = 0; i < 512; i++)
      expect_valid[i] = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    fill_memory();
    plain_reads_and_writes();
    partial_writes();
    every_atomic();
    compare_and_swap();
    error_answers();
    atomic_chain();
    review_dr1();
    review_dr4();
    review_dr5();
    lane_full();
    table_full();
    starvation();
    random_traffic(3000, 6);
    grant_percent = 40;
    random_traffic(3000, 3);
    grant_percent = 100;
    random_traffic(2000, 100);

    for (int row = 0; row < 256; row++)
      read(0, row[0], ROW_W'(row));
    wait_idle("final read-back");

    if (credits != BANK_IQ_DEPTH) begin
      $error("%0d input credits at the end", credits);
      errors = errors + 1;
    end
    $display("events: input replay %0d, held replay %0d, held accept %0d, holds %0d, store behind release %0d",
             seen_input_replay, seen_held_replay, seen_held_accept, seen_hold, seen_store_behind_release);
    $display("events: table full %0d cycles, starve %0d cycles, lane full %0d cycles",
             seen_table_full, seen_starve, seen_lane_full);
    if (seen_input_replay == 0 || seen_held_replay == 0 || seen_held_accept == 0 || seen_table_full == 0
        || seen_starve == 0 || seen_lane_full == 0 || seen_store_behind_release == 0) begin
      $error("a pipeline case was never reached");
      errors = errors + 1;
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0)
      $fatal(1, "rme_bank unit test failed");
    $finish;
  end

  initial begin
    #(TIMEOUT * 10);
    $fatal(1, "time-out at cycle %0d", cycle);
  end

endmodule

// Common state, reference model and request issue of the endpoint testbench.
package rme_tb_pkg;

  // ENCODINGS
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_ATOMIC = 2'd2;
  localparam logic [1:0] CMD_NOTICE = 2'd3;

  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_CLR = 4'd1;
  localparam logic [3:0] OP_EOR = 4'd2;
  localparam logic [3:0] OP_SET = 4'd3;
  localparam logic [3:0] OP_SMAX = 4'd4;
  localparam logic [3:0] OP_SMIN = 4'd5;
  localparam logic [3:0] OP_UMAX = 4'd6;
  localparam logic [3:0] OP_UMIN = 4'd7;
  localparam logic [3:0] OP_SWAP = 4'd8;
  localparam logic [3:0] OP_CAS = 4'd9;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  localparam logic [5:0] AWATOP_STORE = 6'b010000;
  localparam logic [5:0] AWATOP_LOAD = 6'b100000;
  localparam logic [5:0] AWATOP_SWAP = 6'b110000;
  localparam logic [5:0] AWATOP_COMPARE = 6'b110001;

  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_CTRL = 8'h04;
  localparam logic [7:0] CSR_STATUS = 8'h08;
  localparam logic [7:0] CSR_LOCAL_REQS = 8'h10;
  localparam logic [7:0] CSR_REMOTE_REQS = 8'h14;
  localparam logic [7:0] CSR_ATOMICS = 8'h18;
  localparam logic [7:0] CSR_ERRORS = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h524D4501;

  // SIZES
  localparam int WORDS = 1024;
  localparam int SOCKETS = 4;
  localparam int KEYS = SOCKETS * WORDS;
  localparam int RX_DEPTH = 8;
  localparam int TX_DEPTH = 8;             // controller buffer entries per VC
  localparam int TAGS = 512;               // source socket and 7-bit tag
  localparam int ENDPOINTS = 2;            // the design and, in the two-endpoint bench, its peer
  localparam int STALE_WAIT = 200;         // cycles a request that must not be answered stays watched

  // Reset reaches the ports through two synchronizer flops and a partition register (and, for the
  // register domain, a reg_clk edge), so the masters stay in reset at least this many cycles after
  // the pin falls, and the port checks start then.
  localparam int CORE_RESET_REACH = 6;
  localparam int REG_RESET_REACH = 8;

  // ordered request streams, for same-word conflicts
  localparam int CHANNELS = 5;
  localparam int CHANNEL_AXI_WRITE = 0;
  localparam int CHANNEL_AXI_READ = 1;
  localparam int CHANNEL_REMOTE = 2;
  localparam int CHANNEL_PEER_WRITE = 3;   // the second endpoint's AXI5 master
  localparam int CHANNEL_PEER_READ = 4;

  // random streams
  localparam int STREAM_TEST = 0;
  localparam int STREAM_LINK = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_DATA = 3;
  localparam int STREAM_COUNT = 4;

  // ERROR REPORTING
  int error_count = 0;
  int now = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", now, text);
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps the traffic the same whatever seed the simulator uses.
  bit [31:0] random_state [STREAM_COUNT];

  function automatic void random_seed(int seed);
    for (int s = 0; s < STREAM_COUNT; s++) begin
      random_state[s] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (s + 1);
      if (random_state[s] == 0)
        random_state[s] = 32'h1234_5678;
    end
  endfunction

  function automatic bit [31:0] random_word(int stream);
    bit [31:0] x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return (limit <= 1) ? 0 : int'(random_word(stream) % limit);
  endfunction

  function automatic logic [255:0] random_data(int stream);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_word(stream);
    return value;
  endfunction

  // ADDRESS MAP
  function automatic int bank_of(int word);
    logic [9:0] index;
    index = 10'(word);
    return int'(index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8]);
  endfunction

  // word with the given row in the given bank
  function automatic int word_at(int row, int bank);
    logic [7:0] r;
    logic [1:0] low;
    r = 8'(row);
    low = 2'(bank) ^ r[1:0] ^ r[3:2] ^ r[5:4] ^ r[7:6];
    return int'({r, low});
  endfunction

  function automatic logic [31:0] address_of(int socket, int word, int offset);
    return {15'd0, 2'(socket), 10'(word), 5'(offset)};
  endfunction

  // REFERENCE MODEL
  logic [1:0] own_socket = 2'd0;
  bit pair_mode = 0;                       // a second endpoint holds pair_socket
  logic [1:0] pair_socket = 2'd2;
  logic [255:0] model_word [KEYS];         // predicted contents, per socket and word
  bit model_known [KEYS];
  logic [255:0] peer_word [KEYS];          // the other sockets' slices, as the link controller holds them
  logic [1:0] peer_fault [KEYS];           // status the link controller answers for a word, OKAY for most
  int busy_writes [KEYS][CHANNELS];
  int busy_reads [KEYS][CHANNELS];

  function automatic int key_of(int socket, int word);
    return socket * WORDS + word;
  endfunction

  // sockets whose slice the link controller holds
  function automatic bit socket_modeled(int socket);
    return socket != int'(own_socket) && !(pair_mode && socket == int'(pair_socket));
  endfunction

  // Only the link controller's slices can be answered with an error.
  function automatic logic [1:0] fault_of(int key);
    return socket_modeled(key / WORDS) ? peer_fault[key] : RESP_OKAY;
  endfunction

  function automatic bit atomic_rejected(logic [3:0] op, logic [1:0] size, logic [4:0] offset);
    logic [4:0] low_bits;
    low_bits = (5'd1 << size) - 5'd1;
    return (op > OP_CAS) || ((offset & low_bits) != 0);
  endfunction

  // operand bytes; for CAS the aligned compare and swap pair
  function automatic logic [31:0] operand_strobes(logic [3:0] op, logic [1:0] size, logic [4:0] offset);
    int bytes;
    int first;
    logic [31:0] strobes;
    bytes = 1 << size;
    first = int'(offset);
    if (op == OP_CAS) begin
      first = first & ~(2 * bytes - 1);
      bytes = 2 * bytes;
    end
    strobes = '0;
    for (int b = 0; b < bytes; b++)
      if (first + b < 32)
        strobes[first + b] = 1'b1;
    return strobes;
  endfunction

  function automatic logic [255:0] merge_bytes(logic [255:0] old_word, logic [255:0] data, logic [31:0] strobes);
    logic [255:0] result;
    result = old_word;
    for (int b = 0; b < 32; b++)
      if (strobes[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  // New word of an atomic, with TLAtomicAutomata semantics on the operand bytes
  function automatic logic [255:0] atomic_update(logic [3:0] op, logic [1:0] size, logic [4:0] offset,
                                                 logic [255:0] old_word, logic [255:0] bus);
    int bytes;
    int shift;
    int spare;
    logic [63:0] mask;
    logic [63:0] operand;
    logic [63:0] old_value;
    logic [63:0] swap_value;
    logic [63:0] result;
    logic signed [63:0] operand_signed;
    logic signed [63:0] old_signed;
    logic [255:0] wide_mask;

    if (atomic_rejected(op, size, offset))
      return old_word;
    bytes = 1 << size;
    shift = 8 * int'(offset);
    spare = 64 - 8 * bytes;
    mask = (size == 2'd3) ? '1 : ((64'd1 << (8 * bytes)) - 64'd1);
    operand = 64'(bus >> shift) & mask;
    old_value = 64'(old_word >> shift) & mask;
    swap_value = 64'(bus >> (8 * (int'(offset) ^ bytes))) & mask;
    operand_signed = $signed(operand << spare) >>> spare;
    old_signed = $signed(old_value << spare) >>> spare;

    case (op)
      OP_ADD: result = operand + old_value;
      OP_CLR: result = old_value & ~operand;
      OP_EOR: result = old_value ^ operand;
      OP_SET: result = old_value | operand;
      OP_SMAX: result = (operand_signed > old_signed) ? operand : old_value;
      OP_SMIN: result = (operand_signed < old_signed) ? operand : old_value;
      OP_UMAX: result = (operand > old_value) ? operand : old_value;
      OP_UMIN: result = (operand < old_value) ? operand : old_value;
      OP_SWAP: result = operand;
      default: result = (old_value == operand) ? swap_value : old_value;
    endcase

    wide_mask = 256'(mask) << shift;
    return (old_word & ~wide_mask) | ((256'(result & mask) << shift) & wide_mask);
  endfunction

  // SAME-WORD ORDER
  // Requests to one word are ordered only within one stream, so the bench never lets a writer on one
  // stream overlap any request to that word on another.
  function automatic bit word_free(int key, int channel, bit writes);
    for (int c = 0; c < CHANNELS; c++)
      if (c != channel) begin
        if (busy_writes[key][c] != 0)
          return 0;
        if (writes && busy_reads[key][c] != 0)
          return 0;
      end
    return 1;
  endfunction

  function automatic void word_take(int key, int channel, bit writes);
    if (!word_free(key, channel, writes)) begin
      string users;
      users = "";
      for (int c = 0; c < CHANNELS; c++)
        users = {users, $sformatf(" %0d/%0d", busy_writes[key][c], busy_reads[key][c])};
      fail($sformatf("bench issued a request to socket %0d word %0d that races another stream (writers/readers per stream:%s)",
                     key / WORDS, key % WORDS, users));
    end
    if (writes)
      busy_writes[key][channel]++;
    else
      busy_reads[key][channel]++;
  endfunction

  function automatic void word_release(int key, int channel, bit writes);
    if (writes)
      busy_writes[key][channel]--;
    else
      busy_reads[key][channel]--;
  endfunction

  // REMOTE REQUESTS TO THIS SLICE
  typedef struct packed {
    logic [1:0] status;
    logic [255:0] data;
    bit check_data;
    bit write_ack;
    bit writes;
    bit measured;
    bit stale;                             // its epoch is not the endpoint's, so it must never be answered
    bit lost;                              // taken before a core reset of the endpoint
    bit discarded;                         // left out of the reference model
    int key;
    int sent;
    int serial;                            // sending order, for the order check
    int expire;                            // cycle after which an unanswered stale request is closed
  } remote_expect_t;

  typedef struct packed {
    logic [1:0] cmd;
    logic [3:0] op;
    logic [1:0] size;
    logic [4:0] offset;
    logic [9:0] word;
    logic [31:0] strobes;
    logic [255:0] data;
    int gap;                               // idle request cycles before this flit
    int epoch;                             // epoch field to send, or -1 for the one the socket learned
    int source;                            // socket that sends it, or -1 for the next in turn
    remote_expect_t outcome;
  } remote_request_t;

  remote_request_t remote_queue [$];
  remote_expect_t remote_expect [int];     // by source socket and tag
  bit remote_tag_busy [TAGS];

  // ORDER WITHIN A BANK
  // Held requests to words without an owner are accepted before the bank's input register, so a remote
  // request that was free when a later one was sent, to the same bank, is answered first. A request is
  // free when every earlier remote request to its word was answered at least ORDER_MARGIN cycles ago,
  // which covers the owner's write-back (within three cycles of acceptance). Only remote requests are
  // tracked, so a test that turns the check on keeps AXI writes and atomics off the words it uses.
  localparam int ORDER_MARGIN = 3;
  bit order_check_on = 0;
  int serial_next = 0;
  int answer_cycle [KEYS];
  bit answered [int];                      // by serial
  int answer_before [int][$];              // by serial: requests that must be answered first
  int order_pairs = 0;

  function automatic bit remote_free(int key, int serial, int cycle);
    if (answer_cycle[key] > cycle - ORDER_MARGIN)
      return 0;
    foreach (remote_expect[tag])
      if (remote_expect[tag].key == key && remote_expect[tag].serial < serial)
        return 0;
    return 1;
  endfunction

  // called as a request is sent, before it enters remote_expect
  function automatic void order_note(int key, int serial, int cycle);
    if (!order_check_on || !remote_free(key, serial, cycle))
      return;
    foreach (remote_expect[tag])
      if (bank_of(remote_expect[tag].key % WORDS) == bank_of(key % WORDS)
          && remote_free(remote_expect[tag].key, remote_expect[tag].serial, cycle)) begin
        answer_before[serial].push_back(remote_expect[tag].serial);
        order_pairs++;
      end
  endfunction

  function automatic void order_answer(remote_expect_t outcome, int tag, int cycle);
    if (answer_before.exists(outcome.serial)) begin
      foreach (answer_before[outcome.serial][i])
        if (!answered.exists(answer_before[outcome.serial][i]))
          fail($sformatf("bank %0d: remote request %0d (word %0d, tag %0d) answered before the older free request %0d",
                         bank_of(outcome.key % WORDS), outcome.serial, outcome.key % WORDS, tag,
                         answer_before[outcome.serial][i]));
      answer_before.delete(outcome.serial);
    end
    answered[outcome.serial] = 1;
    answer_cycle[outcome.key] = cycle;
  endfunction

  // A write that may or may not have been performed leaves its word unknown, also for the requests queued
  // behind it on the same stream.
  function automatic void key_unknown(int key);
    model_known[key] = 0;
    foreach (remote_queue[i])
      if (remote_queue[i].outcome.key == key)
        remote_queue[i].outcome.check_data = 0;
    foreach (remote_expect[tag])
      if (remote_expect[tag].key == key)
        remote_expect[tag].check_data = 0;
  endfunction

  // A request lost in a core reset leaves its word unknown.
  function automatic void remote_forget(remote_expect_t outcome);
    if (outcome.writes && !outcome.discarded)
      key_unknown(outcome.key);
    word_release(outcome.key, CHANNEL_REMOTE, outcome.writes);
  endfunction

  // WRITES DROPPED IN A RESET
  // Write packets that an endpoint sent before its core reset may still be on their way and are performed
  // by their destination before it answers the endpoint's NOTICE, so their words stay taken until the
  // endpoint's handshake has ended.
  typedef struct packed {
    int key;
    int channel;
    int cycle;
  } dropped_t;

  dropped_t dropped [ENDPOINTS][$];

  function automatic void drops_release(int port, int limit);
    dropped_t kept [$];
    for (int i = 0; i < dropped[port].size(); i++)
      if (dropped[port][i].cycle < limit)
        word_release(dropped[port][i].key, dropped[port][i].channel, 1);
      else
        kept.push_back(dropped[port][i]);
    dropped[port] = kept;
  endfunction

  // AXI5 MASTER QUEUES
  typedef struct packed {
    logic [3:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [5:0] atop;
  } axi_address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } axi_beat_t;

  typedef struct packed {
    logic [1:0] resp;
    bit may_fail;                          // SLVERR is also accepted
    logic [3:0] sockets;                   // sockets its beats go to
    int words;                             // entries of b_words that this response releases
    int w_mark;                            // W beats issued up to this burst's last
    int serial;                            // burst number, for the completion check
  } b_expect_t;

  typedef struct packed {
    logic [255:0] data;
    bit check_data;
    logic [1:0] resp;
    bit may_fail;                          // SLVERR with zero data is also accepted
    logic last;
    int key;                               // word released on this beat, or -1
    int word;                              // word whose value the data is, or -1
    int handle;                            // beat number (an atomic's: its burst's), or -1
  } r_expect_t;

  axi_address_t aw_queue [$];
  axi_beat_t w_queue [$];
  axi_address_t ar_queue [$];
  b_expect_t b_expect [16][$];
  int b_words [16][$];
  r_expect_t r_expect [16][$];
  int w_issued = 0;
  int w_taken = 0;
  logic [255:0] staged_data [$];
  logic [31:0] staged_strb [$];

  function automatic logic [1:0] worse(logic [1:0] one, logic [1:0] other);
    return (one > other) ? one : other;
  endfunction

  // BEATS ON THE LINK
  // A B may come only after every beat of its burst has completed. For beats to the link controller's
  // sockets that is its response, so each such beat is followed from issue to the response flit: per
  // word in issue order until the request flit names its tag, then per tag. A socket that is reset makes
  // the endpoint complete its open beats with SLVERR, which the same record turns into expectations.
  typedef struct packed {
    int id;
    int handle;                            // read beat number, or burst number
    int key;
    bit read;
    bit returns;                           // an atomic with an R beat
    bit waived;                            // its B no longer waits for the link
  } beat_ref_t;

  int burst_serial = 0;
  beat_ref_t read_refs [int][$];           // by key: read beats not yet seen on the link
  beat_ref_t write_refs [int][$];          // by key: write beats and atomics not yet seen on the link
  beat_ref_t tag_ref [128];                // by endpoint tag
  bit tag_ref_on [128];
  int beats_open [int];                    // by burst: beats to other sockets not yet answered

  function automatic void owner_request(int key, int tag, logic [1:0] cmd);
    tag_ref_on[tag] = 0;
    if (cmd == CMD_READ) begin
      if (read_refs.exists(key) && read_refs[key].size() > 0) begin
        tag_ref[tag] = read_refs[key].pop_front();
        tag_ref_on[tag] = 1;
      end
    end else if (write_refs.exists(key) && write_refs[key].size() > 0) begin
      tag_ref[tag] = write_refs[key].pop_front();
      tag_ref_on[tag] = 1;
    end
  endfunction

  function automatic void owner_answer(int tag);
    if (tag_ref_on[tag] && !tag_ref[tag].read && !tag_ref[tag].waived && beats_open.exists(tag_ref[tag].handle))
      beats_open[tag_ref[tag].handle]--;
    tag_ref_on[tag] = 0;
  endfunction

  // The endpoint answers the beat with SLVERR and zero data.
  function automatic void owner_fail(int tag);
    beat_ref_t ref_beat;
    if (!tag_ref_on[tag])
      return;
    ref_beat = tag_ref[tag];
    tag_ref_on[tag] = 0;
    if (ref_beat.read || ref_beat.returns)
      for (int i = 0; i < r_expect[ref_beat.id].size(); i++)
        if (r_expect[ref_beat.id][i].handle == ref_beat.handle) begin
          r_expect[ref_beat.id][i].resp = RESP_SLVERR;
          r_expect[ref_beat.id][i].data = '0;
          r_expect[ref_beat.id][i].check_data = 1;
          r_expect[ref_beat.id][i].word = -1;
        end
    if (!ref_beat.read) begin
      for (int i = 0; i < b_expect[ref_beat.id].size(); i++)
        if (b_expect[ref_beat.id][i].serial == ref_beat.handle)
          b_expect[ref_beat.id][i].resp = worse(b_expect[ref_beat.id][i].resp, RESP_SLVERR);
      if (beats_open.exists(ref_beat.handle) && !ref_beat.waived)
        beats_open[ref_beat.handle]--;
      model_known[ref_beat.key] = 0;
      for (int id = 0; id < 16; id++)
        for (int i = 0; i < r_expect[id].size(); i++)
          if (r_expect[id][i].word == ref_beat.key && r_expect[id][i].resp == RESP_OKAY)
            r_expect[id][i].check_data = 0;
    end
  endfunction

  // The endpoint took the answer, but may complete the beat with SLVERR if a NOTICE of the socket
  // reaches the head of its request buffer before the answer leaves its response buffer.
  function automatic void owner_relax(beat_ref_t ref_beat);
    if (ref_beat.read || ref_beat.returns)
      for (int i = 0; i < r_expect[ref_beat.id].size(); i++)
        if (r_expect[ref_beat.id][i].handle == ref_beat.handle)
          r_expect[ref_beat.id][i].may_fail = 1;
    if (!ref_beat.read)
      for (int i = 0; i < b_expect[ref_beat.id].size(); i++)
        if (b_expect[ref_beat.id][i].serial == ref_beat.handle)
          b_expect[ref_beat.id][i].may_fail = 1;
  endfunction

  // beats to the socket not yet seen on the link, which the endpoint may have issued before the sweep
  function automatic void refs_relax(int socket);
    foreach (read_refs[key])
      if (key / WORDS == socket)
        for (int i = 0; i < read_refs[key].size(); i++)
          owner_relax(read_refs[key][i]);
    foreach (write_refs[key])
      if (key / WORDS == socket)
        for (int i = 0; i < write_refs[key].size(); i++) begin
          owner_relax(write_refs[key][i]);
          model_known[key] = 0;
          if (!write_refs[key][i].waived && beats_open.exists(write_refs[key][i].handle))
            beats_open[write_refs[key][i].handle]--;
          write_refs[key][i].waived = 1;
        end
  endfunction

  function automatic void owner_clear();
    read_refs.delete();
    write_refs.delete();
    beats_open.delete();
    for (int t = 0; t < 128; t++)
      tag_ref_on[t] = 0;
  endfunction

  function automatic logic [31:0] beat_address(logic [31:0] addr, logic [2:0] size, int beat);
    logic [31:0] aligned;
    aligned = addr & ~((32'd1 << size) - 32'd1);
    return (beat == 0) ? addr : aligned + (beat << size);
  endfunction

  // byte lanes that a beat may strobe
  function automatic logic [31:0] beat_lanes(logic [31:0] addr, logic [2:0] size);
    logic [31:0] lanes;
    int first;
    int last;
    first = int'(addr[4:0]);
    last = int'(addr[4:0] & ~((5'd1 << size) - 5'd1)) + (1 << size) - 1;
    lanes = '0;
    for (int b = first; b <= last && b < 32; b++)
      lanes[b] = 1'b1;
    return lanes;
  endfunction

  function automatic logic [2:0] epoch_after(logic [2:0] epoch, int steps);
    return 3'(int'(epoch) + steps);
  endfunction

  function automatic void stage_beat(logic [255:0] data, logic [31:0] strb);
    staged_data.push_back(data);
    staged_strb.push_back(strb);
  endfunction

  function automatic int axi_outstanding(int id);
    int count;
    count = b_expect[id].size() + r_expect[id].size();
    foreach (aw_queue[i])
      if (int'(aw_queue[i].id) == id)
        count++;
    foreach (ar_queue[i])
      if (int'(ar_queue[i].id) == id)
        count++;
    return count;
  endfunction

  function automatic int axi_pending();
    int count;
    count = aw_queue.size() + w_queue.size() + ar_queue.size();
    for (int id = 0; id < 16; id++)
      count += b_expect[id].size() + r_expect[id].size();
    return count;
  endfunction

  // AXI4-LITE MASTER QUEUES
  typedef struct packed {
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
  } csr_op_t;

  typedef struct packed {
    logic [1:0] resp;
    logic [31:0] data;
    int accept_delay;                      // reg_clk cycles from valid to the address handshake
    bit aborted;
  } csr_result_t;

  csr_op_t csr_queue [$];
  csr_result_t csr_results [$];
  bit csr_busy = 0;

  // KNOBS
  bit bench_armed = 0;
  bit hold_tx_credit [2];
  int tx_credit_percent = 100;             // chance of returning an owed credit in a cycle
  int remote_rate_num = 1;                 // offered request flits per cycle, as a fraction
  int remote_rate_den = 1;
  int peer_latency_min = 2;
  int peer_latency_max = 2;
  int bready_percent = 100;
  int rready_percent = 100;
  bit csr_ready_hold = 0;

  // LINK HANDSHAKE
  // The link controller keeps the epochs of the sockets that it acts for, and the bench's prediction of
  // each endpoint's own epoch. Tests steer the handshake through the holds and requests below, which the
  // controller reads every cycle.
  bit joint_reset [ENDPOINTS];             // both resets of the endpoint were asserted together in its last reset
  logic [2:0] endpoint_epoch [ENDPOINTS];
  logic [2:0] socket_epoch [SOCKETS];      // own epoch of each socket that the controller acts for
  logic [2:0] socket_learned [SOCKETS][ENDPOINTS];
  bit socket_waiting [SOCKETS][ENDPOINTS]; // reset socket, until the endpoint has answered its NOTICE
  bit socket_reset_request [SOCKETS];
  bit hold_from [SOCKETS];                 // responses and ACKs of the socket stay queued
  bit hold_acks [SOCKETS];                 // ACKs created while set stay queued until released
  int release_acks_epoch = -1;             // releases the held ACKs to NOTICEs of this epoch
  int hold_reply_tag = -1;                 // the answer to the next request with this endpoint tag stays queued
  bit release_reply_tag = 0;
  int stray_socket = -1;                   // the socket answers every endpoint tag once, with no request open
  int misdirect_tag = -1;                  // misdirect_socket answers this endpoint tag once, past every hold
  int misdirect_socket = -1;
  logic [1:0] misdirect_status = RESP_OKAY;
  bit duplicate_answers = 0;               // each answer is sent again, with other data
  int stray_ack_epoch = -1;                // every socket sends an ACK with this notice epoch, past every hold
  bit held_tag_seen = 0;                   // a request with hold_reply_tag was answered and held
  bit hold_notice_to [ENDPOINTS];          // a NOTICE that the controller holds for the endpoint stays there
  bit hold_ack_to [ENDPOINTS];             // the same for an ACK
  bit hold_peer_credit [2];                // credits to the second endpoint withheld
  bit link_restart = 0;                    // clears the controller, as at a joint reset of every endpoint
  int remote_source = -1;                  // remote requests issued while set come from this socket

  // seen by the controller, per endpoint
  bit handshake_on [ENDPOINTS];            // after a core-only reset, until every other socket answered
  bit notice_sent [ENDPOINTS][SOCKETS];
  bit socket_answered [ENDPOINTS][SOCKETS];
  int notices_seen [ENDPOINTS];            // NOTICEs of the endpoint's core-only resets
  int answers_seen [ENDPOINTS];            // NOTICEs that answer a NOTICE of another socket
  int acks_seen [ENDPOINTS];
  int acks_taken [ENDPOINTS];              // ACKs delivered to the endpoint that end a wait
  int requests_seen [ENDPOINTS][SOCKETS];  // request packets sent to each socket
  int stale_delivered = 0;                 // responses delivered that the endpoint must discard
  int link_pending = 0;                    // flits queued in the controller or its sockets
  int open_to_peer = 0;                    // requests between the two endpoints not yet answered
  int open_to_endpoint = 0;
  bit relax_open [SOCKETS];                // beats to this socket may end in SLVERR
  logic [2:0] relax_epoch [SOCKETS];       // until an ACK to the NOTICE with this epoch

  // LINK MEASUREMENTS
  int measure_count = 0;
  int measure_first = 0;
  int measure_last = 0;
  int last_latency = 0;
  int rx_credit_count [2];
  int peer_rx_credit_count [2];
  int link_downs = 0;
  int ready_rise_cycle = -1;
  int first_credit_cycle = -1;
  int first_request_cycle = -1;
  int remote_responses = 0;
  int dut_requests = 0;
  int endpoint_tag = -1;                   // tag of the last request flit, the endpoint's reorder buffer entry
  int rsp_flits_seen = 0;
  bit release_watch [2];                   // time the first credit given after a hold, and the flit on it
  int release_pulse [2];
  int release_flit [2];

  // REQUEST COUNTS SINCE THE LAST CORE RESET
  int local_requests = 0;
  int remote_requests = 0;
  int atomic_requests = 0;

  // AXI MEASUREMENTS
  int aw_handshakes = 0;
  int ar_handshakes = 0;
  int b_handshakes = 0;
  int r_handshakes = 0;
  int axi_release_cycle = -1;
  int axi_first_accept_cycle = -1;
  int axi_read_latency = 0;
  int error_beats = 0;                     // R beats and B responses checked with an error status
  int r_done_cycle [16];                   // last R handshake per ID
  int b_done_cycle [16];                   // last B handshake per ID

  // SECOND ENDPOINT'S AXI5 MASTER
  axi_address_t peer_aw_queue [$];
  axi_beat_t peer_w_queue [$];
  axi_address_t peer_ar_queue [$];
  b_expect_t peer_b_expect [16][$];
  int peer_b_words [16][$];
  r_expect_t peer_r_expect [16][$];
  int peer_b_handshakes = 0;
  int peer_r_handshakes = 0;
  int peer_error_beats = 0;
  int peer_r_first = -1;                   // R handshakes of a measured burst
  int peer_r_last = -1;
  int peer_release_cycle = -1;
  int peer_first_accept_cycle = -1;

  function automatic int peer_pending();
    int count;
    count = peer_aw_queue.size() + peer_w_queue.size() + peer_ar_queue.size();
    for (int id = 0; id < 16; id++)
      count += peer_b_expect[id].size() + peer_r_expect[id].size();
    return count;
  endfunction

  function automatic int peer_outstanding(int id);
    int count;
    count = peer_b_expect[id].size() + peer_r_expect[id].size();
    foreach (peer_aw_queue[i])
      if (int'(peer_aw_queue[i].id) == id)
        count++;
    foreach (peer_ar_queue[i])
      if (int'(peer_ar_queue[i].id) == id)
        count++;
    return count;
  endfunction

  // PREDICTION AND ISSUE
  // Static methods are compiled once, where package functions would be copied into every caller.
  // They call no other method of the class, because Verilator 5.046 then loses updates of their locals.
  class reference_model;

    // A request left out of the model (discarded) is one that the endpoint must not perform.
    static function automatic void remote_issue(logic [1:0] cmd, logic [3:0] op, logic [1:0] size, logic [4:0] offset,
                                                int word, logic [31:0] strobes, logic [255:0] data, int gap, bit measured,
                                                int epoch, bit discarded, bit first);
      remote_request_t request;
      remote_expect_t outcome;
      int key;
      bit rejected;

      key = key_of(own_socket, word);
      rejected = (cmd == CMD_ATOMIC && atomic_rejected(op, size, offset));
      outcome = '0;
      outcome.key = key;
      outcome.sent = -1;
      outcome.measured = measured;
      outcome.writes = (cmd != CMD_READ);
      outcome.status = rejected ? RESP_SLVERR : RESP_OKAY;
      outcome.discarded = discarded;
      outcome.stale = discarded;
      word_take(key, CHANNEL_REMOTE, outcome.writes);

      if (!rejected && !discarded)
        case (cmd)
          CMD_READ: begin
            outcome.data = model_word[key];
            outcome.check_data = model_known[key];
          end
          CMD_WRITE: begin
            outcome.write_ack = 1;
            model_word[key] = merge_bytes(model_word[key], data, strobes);
            if (strobes == '1)
              model_known[key] = 1;
          end
          default: begin
            outcome.data = model_word[key];
            outcome.check_data = model_known[key];
            model_word[key] = atomic_update(op, size, offset, model_word[key], data);
          end
        endcase

      request.cmd = cmd;
      request.op = op;
      request.size = size;
      request.offset = offset;
      request.word = 10'(word);
      request.strobes = strobes;
      request.data = data;
      request.gap = gap;
      request.epoch = epoch;
      request.source = remote_source;
      request.outcome = outcome;
      if (first)
        remote_queue.push_front(request);
      else
        remote_queue.push_back(request);
    endfunction

    // At a core reset of the endpoint the requests not yet sent are dropped, and those sent wait for its
    // NOTICE, which completes them.
    static function automatic void remote_drop_all();
      foreach (remote_expect[tag])
        if (!remote_expect[tag].lost) begin
          remote_expect[tag].lost = 1;
          if (remote_expect[tag].writes && !remote_expect[tag].discarded)
            key_unknown(remote_expect[tag].key);
        end
      foreach (remote_queue[i])
        remote_forget(remote_queue[i].outcome);
      remote_queue.delete();
      answer_before.delete();
    endfunction

    // takes len+1 staged beats
    static function automatic void axi_write(logic [3:0] id, logic [31:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
      axi_address_t request;
      b_expect_t response;
      logic [1:0] status;
      int touched;

      request = '{id: id, addr: addr, len: len, size: size, burst: burst, atop: 6'd0};
      aw_queue.push_back(request);
      status = RESP_OKAY;
      touched = 0;
      response = '0;
      response.serial = burst_serial;
      beats_open[burst_serial] = 0;
      burst_serial++;
      for (int n = 0; n <= int'(len); n++) begin
        logic [31:0] address;
        logic [255:0] data;
        logic [31:0] strb;
        int key;
        int socket;
        address = beat_address(addr, size, n);
        data = staged_data.pop_front();
        strb = staged_strb.pop_front();
        w_queue.push_back('{data: data, strb: strb, last: (n == int'(len))});
        w_issued++;
        if (address[31:17] != 0)
          status = worse(status, RESP_DECERR);
        else if (burst != BURST_INCR || size > 3'd5)
          status = worse(status, RESP_SLVERR);
        else begin
          key = int'(address[16:5]);
          socket = key / WORDS;
          word_take(key, CHANNEL_AXI_WRITE, 1);
          b_words[id].push_back(key);
          touched++;
          response.sockets[socket] = 1'b1;
          if (relax_open[socket])
            response.may_fail = 1;
          if (socket == int'(own_socket))
            local_requests++;
          else if (socket_modeled(socket)) begin
            write_refs[key].push_back('{id: int'(id), handle: response.serial, key: key, read: 0, returns: 0, waived: 0});
            beats_open[response.serial]++;
          end
          status = worse(status, fault_of(key));
          if (fault_of(key) == RESP_OKAY) begin
            model_word[key] = merge_bytes(model_word[key], data, strb);
            if (strb == '1 && !relax_open[socket])
              model_known[key] = 1;
            if (relax_open[socket])
              model_known[key] = 0;
          end
        end
      end
      response.resp = status;
      response.words = touched;
      response.w_mark = w_issued;
      b_expect[id].push_back(response);
    endfunction

    static function automatic void axi_read(logic [3:0] id, logic [31:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
      axi_address_t request;
      request = '{id: id, addr: addr, len: len, size: size, burst: burst, atop: 6'd0};
      ar_queue.push_back(request);
      for (int n = 0; n <= int'(len); n++) begin
        logic [31:0] address;
        r_expect_t beat;
        int key;
        address = beat_address(addr, size, n);
        beat = '0;
        beat.last = (n == int'(len));
        beat.key = -1;
        beat.word = -1;
        beat.handle = -1;
        beat.check_data = 1;
        if (address[31:17] != 0)
          beat.resp = RESP_DECERR;
        else if (burst != BURST_INCR || size > 3'd5)
          beat.resp = RESP_SLVERR;
        else begin
          key = int'(address[16:5]);
          word_take(key, CHANNEL_AXI_READ, 0);
          if (key / WORDS == int'(own_socket))
            local_requests++;
          beat.resp = fault_of(key);
          beat.key = key;
          beat.may_fail = relax_open[key / WORDS];
          if (socket_modeled(key / WORDS)) begin
            beat.handle = burst_serial;
            read_refs[key].push_back('{id: int'(id), handle: burst_serial, key: key, read: 1, returns: 0, waived: 0});
            burst_serial++;
          end
          if (beat.resp == RESP_OKAY) begin
            beat.data = model_word[key];
            beat.check_data = model_known[key];
            beat.word = key;
          end
        end
        r_expect[id].push_back(beat);
      end
    endfunction

    // Atomics with AWLEN above 0 repeat the first beat. A rejected load, swap or compare is expected to
    // answer one R beat with the error status.
    static function automatic void axi_atomic(logic [3:0] id, logic [5:0] awatop, logic [31:0] addr, logic [2:0] awsize,
                                              logic [255:0] bus, logic [31:0] strb, logic [7:0] len = 8'd0);
      axi_address_t request;
      bit returns_data;
      bit compare;
      bit big_endian;
      bit rejected;
      bit relaxed;
      logic [3:0] op;
      logic [1:0] size;
      logic [4:0] offset;
      logic [1:0] status;
      logic [3:0] sockets;
      int key;
      int bytes;

      compare = (awatop == AWATOP_COMPARE);
      returns_data = awatop[5];
      big_endian = (awatop[5:4] != 2'b11) && awatop[3];
      op = (awatop[5:4] == 2'b11) ? (compare ? OP_CAS : OP_SWAP) : {1'b0, awatop[2:0]};
      offset = addr[4:0];
      if (compare)
        rejected = (awsize == 3'd0) || (awsize > 3'd4);
      else
        rejected = (awsize > 3'd3);
      size = compare ? 2'(awsize - 3'd1) : 2'(awsize);
      bytes = 1 << size;
      rejected = rejected || big_endian || (len != 0) || ((int'(offset) % bytes) != 0);

      request = '{id: id, addr: addr, len: len, size: awsize, burst: BURST_INCR, atop: awatop};
      aw_queue.push_back(request);
      for (int n = 0; n <= int'(len); n++) begin
        w_queue.push_back('{data: bus, strb: strb, last: (n == int'(len))});
        w_issued++;
      end

      key = int'(addr[16:5]);
      if (addr[31:17] != 0)
        status = RESP_DECERR;
      else if (rejected)
        status = RESP_SLVERR;
      else
        status = RESP_OKAY;

      if (status == RESP_OKAY) begin
        word_take(key, CHANNEL_AXI_WRITE, 1);
        b_words[id].push_back(key);
        beats_open[burst_serial] = 0;
        sockets = '0;
        sockets[key / WORDS] = 1'b1;
        relaxed = relax_open[key / WORDS];
        if (key / WORDS == int'(own_socket)) begin
          local_requests++;
          atomic_requests++;
        end else if (socket_modeled(key / WORDS)) begin
          write_refs[key].push_back('{id: int'(id), handle: burst_serial, key: key, read: 0, returns: returns_data,
                                      waived: 0});
          beats_open[burst_serial] = 1;
        end
        status = fault_of(key);
        if (status != RESP_OKAY) begin
          if (returns_data)
            r_expect[id].push_back('{data: '0, check_data: 1, resp: status, may_fail: 0, last: 1'b1, key: -1, word: -1,
                                     handle: burst_serial});
        end else begin
          if (returns_data)
            r_expect[id].push_back('{data: model_word[key], check_data: model_known[key], resp: status, may_fail: relaxed,
                                     last: 1'b1, key: -1, word: key, handle: burst_serial});
          model_word[key] = atomic_update(op, size, offset, model_word[key], bus);
          if (relaxed)
            model_known[key] = 0;
        end
        b_expect[id].push_back('{resp: status, may_fail: relaxed, sockets: sockets, words: 1, w_mark: w_issued,
                                 serial: burst_serial});
      end else begin
        if (returns_data)
          r_expect[id].push_back('{data: '0, check_data: 1, resp: status, may_fail: 0, last: 1'b1, key: -1, word: -1,
                                   handle: -1});
        b_expect[id].push_back('{resp: status, may_fail: 0, sockets: 4'd0, words: 0, w_mark: w_issued, serial: burst_serial});
      end
      burst_serial++;
    endfunction

    static function automatic void axi_drop_all();
      for (int id = 0; id < 16; id++) begin
        for (int i = 0; i < b_words[id].size(); i++) begin
          model_known[b_words[id][i]] = 0;
          if (b_words[id][i] / WORDS == int'(own_socket))
            word_release(b_words[id][i], CHANNEL_AXI_WRITE, 1);
          else
            dropped[0].push_back('{key: b_words[id][i], channel: CHANNEL_AXI_WRITE, cycle: now});
        end
        for (int i = 0; i < r_expect[id].size(); i++)
          if (r_expect[id][i].key >= 0)
            word_release(r_expect[id][i].key, CHANNEL_AXI_READ, 0);
        b_words[id].delete();
        b_expect[id].delete();
        r_expect[id].delete();
      end
      aw_queue.delete();
      w_queue.delete();
      ar_queue.delete();
      w_issued = w_taken;
      read_refs.delete();
      write_refs.delete();
      beats_open.delete();
    endfunction

    // Beats of a master to a socket whose endpoint is reset may end in SLVERR, and its writes may or may
    // not have been performed.
    static function automatic void relax_master(int master, int socket);
      for (int id = 0; id < 16; id++)
        if (master == 0) begin
          for (int i = 0; i < r_expect[id].size(); i++)
            if (r_expect[id][i].key / WORDS == socket && r_expect[id][i].key >= 0 || r_expect[id][i].word / WORDS == socket
                && r_expect[id][i].word >= 0)
              r_expect[id][i].may_fail = 1;
          for (int i = 0; i < b_expect[id].size(); i++)
            if (b_expect[id][i].sockets[socket])
              b_expect[id][i].may_fail = 1;
          for (int i = 0; i < b_words[id].size(); i++)
            if (b_words[id][i] / WORDS == socket)
              model_known[b_words[id][i]] = 0;
        end else begin
          for (int i = 0; i < peer_r_expect[id].size(); i++)
            if (peer_r_expect[id][i].key / WORDS == socket && peer_r_expect[id][i].key >= 0
                || peer_r_expect[id][i].word / WORDS == socket && peer_r_expect[id][i].word >= 0)
              peer_r_expect[id][i].may_fail = 1;
          for (int i = 0; i < peer_b_expect[id].size(); i++)
            if (peer_b_expect[id][i].sockets[socket])
              peer_b_expect[id][i].may_fail = 1;
          for (int i = 0; i < peer_b_words[id].size(); i++)
            if (peer_b_words[id][i] / WORDS == socket)
              model_known[peer_b_words[id][i]] = 0;
        end
    endfunction

    // the second endpoint's master: whole-word beats and atomics that its slave accepts
    static function automatic void peer_read(logic [3:0] id, int socket, int word, logic [7:0] len);
      peer_ar_queue.push_back('{id: id, addr: address_of(socket, word, 0), len: len, size: 3'd5, burst: BURST_INCR,
                                atop: 6'd0});
      for (int n = 0; n <= int'(len); n++) begin
        r_expect_t beat;
        int key;
        key = key_of(socket, (word + n) % WORDS);
        word_take(key, CHANNEL_PEER_READ, 0);
        beat = '0;
        beat.last = (n == int'(len));
        beat.key = key;
        beat.word = key;
        beat.handle = -1;
        beat.resp = fault_of(key);
        beat.may_fail = relax_open[socket];
        beat.check_data = 1;
        if (beat.resp == RESP_OKAY) begin
          beat.data = model_word[key];
          beat.check_data = model_known[key];
        end
        peer_r_expect[id].push_back(beat);
      end
    endfunction

    static function automatic void peer_write(logic [3:0] id, int socket, int word, logic [255:0] data, logic [31:0] strb);
      int key;
      b_expect_t response;
      key = key_of(socket, word);
      word_take(key, CHANNEL_PEER_WRITE, 1);
      peer_aw_queue.push_back('{id: id, addr: address_of(socket, word, 0), len: 8'd0, size: 3'd5, burst: BURST_INCR,
                                atop: 6'd0});
      peer_w_queue.push_back('{data: data, strb: strb, last: 1'b1});
      response = '0;
      response.resp = fault_of(key);
      response.may_fail = relax_open[socket];
      response.sockets[socket] = 1'b1;
      response.words = 1;
      peer_b_words[id].push_back(key);
      peer_b_expect[id].push_back(response);
      if (response.resp == RESP_OKAY) begin
        model_word[key] = merge_bytes(model_word[key], data, strb);
        if (strb == '1)
          model_known[key] = 1;
        if (response.may_fail)
          model_known[key] = 0;
      end
    endfunction

    static function automatic void peer_atomic(logic [3:0] id, logic [5:0] awatop, int socket, int word, logic [3:0] op,
                                               logic [1:0] size, logic [4:0] offset, logic [255:0] bus);
      int key;
      bit relaxed;
      b_expect_t response;
      key = key_of(socket, word);
      relaxed = relax_open[socket];
      word_take(key, CHANNEL_PEER_WRITE, 1);
      peer_aw_queue.push_back('{id: id, addr: address_of(socket, word, int'(offset)),
                                len: 8'd0, size: (op == OP_CAS) ? 3'(size) + 3'd1 : 3'(size), burst: BURST_INCR,
                                atop: awatop});
      peer_w_queue.push_back('{data: bus, strb: operand_strobes(op, size, offset), last: 1'b1});
      response = '0;
      response.resp = fault_of(key);
      response.may_fail = relaxed;
      response.sockets[socket] = 1'b1;
      response.words = 1;
      peer_b_words[id].push_back(key);
      peer_b_expect[id].push_back(response);
      if (awatop[5])
        peer_r_expect[id].push_back('{data: (response.resp == RESP_OKAY) ? model_word[key] : '0,
                                      check_data: (response.resp == RESP_OKAY) ? model_known[key] : 1'b1,
                                      resp: response.resp, may_fail: relaxed, last: 1'b1, key: -1, word: key,
                                      handle: -1});
      if (response.resp == RESP_OKAY) begin
        model_word[key] = atomic_update(op, size, offset, model_word[key], bus);
        if (relaxed)
          model_known[key] = 0;
      end
    endfunction

    static function automatic void peer_drop_all();
      for (int id = 0; id < 16; id++) begin
        for (int i = 0; i < peer_b_words[id].size(); i++) begin
          model_known[peer_b_words[id][i]] = 0;
          if (peer_b_words[id][i] / WORDS == int'(pair_socket))
            word_release(peer_b_words[id][i], CHANNEL_PEER_WRITE, 1);
          else
            dropped[1].push_back('{key: peer_b_words[id][i], channel: CHANNEL_PEER_WRITE, cycle: now});
        end
        for (int i = 0; i < peer_r_expect[id].size(); i++)
          if (peer_r_expect[id][i].key >= 0)
            word_release(peer_r_expect[id][i].key, CHANNEL_PEER_READ, 0);
        peer_b_words[id].delete();
        peer_b_expect[id].delete();
        peer_r_expect[id].delete();
      end
      peer_aw_queue.delete();
      peer_w_queue.delete();
      peer_ar_queue.delete();
    endfunction

    static function automatic void model_clear();
      for (int k = 0; k < KEYS; k++) begin
        model_word[k] = '0;
        model_known[k] = 0;
        peer_word[k] = '0;
        peer_fault[k] = RESP_OKAY;
        answer_cycle[k] = -1000;
        for (int c = 0; c < CHANNELS; c++) begin
          busy_writes[k][c] = 0;
          busy_reads[k][c] = 0;
        end
      end
      for (int t = 0; t < TAGS; t++)
        remote_tag_busy[t] = 0;
      remote_queue.delete();
      remote_expect.delete();
      read_refs.delete();
      write_refs.delete();
      beats_open.delete();
      for (int t = 0; t < 128; t++)
        tag_ref_on[t] = 0;
      for (int s = 0; s < SOCKETS; s++) begin
        socket_epoch[s] = '0;
        socket_reset_request[s] = 0;
        hold_from[s] = 0;
        hold_acks[s] = 0;
        relax_open[s] = 0;
        relax_epoch[s] = '0;
        for (int p = 0; p < ENDPOINTS; p++) begin
          socket_learned[s][p] = '0;
          socket_waiting[s][p] = 0;
        end
      end
      for (int p = 0; p < ENDPOINTS; p++) begin
        dropped[p].delete();
        endpoint_epoch[p] = '0;
        handshake_on[p] = 0;
        notices_seen[p] = 0;
        answers_seen[p] = 0;
        acks_seen[p] = 0;
        acks_taken[p] = 0;
        hold_notice_to[p] = 0;
        hold_ack_to[p] = 0;
        for (int s = 0; s < SOCKETS; s++) begin
          notice_sent[p][s] = 0;
          socket_answered[p][s] = 0;
          requests_seen[p][s] = 0;
        end
      end
      hold_peer_credit[0] = 0;
      hold_peer_credit[1] = 0;
      release_acks_epoch = -1;
      hold_reply_tag = -1;
      release_reply_tag = 0;
      held_tag_seen = 0;
      stray_socket = -1;
      duplicate_answers = 0;
      stray_ack_epoch = -1;
      remote_source = -1;
      link_restart = 1;
    endfunction

    // Other sockets start with known random contents, so AXI traffic to them is checked from the start. A
    // second endpoint's slice starts unknown.
    static function automatic void model_seed_peers();
      for (int k = 0; k < KEYS; k++)
        if (socket_modeled(k / WORDS)) begin
          peer_word[k] = random_data(STREAM_DATA);
          model_word[k] = peer_word[k];
          model_known[k] = 1;
        end
    endfunction

  endclass

  function automatic void model_clear();
    reference_model::model_clear();
  endfunction

  function automatic void model_seed_peers();
    reference_model::model_seed_peers();
  endfunction

  function automatic void remote_issue(logic [1:0] cmd, logic [3:0] op, logic [1:0] size, logic [4:0] offset,
                                       int word, logic [31:0] strobes, logic [255:0] data, int gap, bit measured,
                                       int epoch = -1, bit discarded = 0, bit first = 0);
    reference_model::remote_issue(cmd, op, size, offset, word, strobes, data, gap, measured, epoch, discarded, first);
  endfunction

  function automatic void remote_read(int word, int gap = 0, bit measured = 0, int epoch = -1, bit discarded = 0,
                                      bit first = 0);
    reference_model::remote_issue(CMD_READ, 4'd0, 2'd0, 5'd0, word, '0, '0, gap, measured, epoch, discarded, first);
  endfunction

  function automatic void remote_write(int word, logic [255:0] data, logic [31:0] strobes, int gap = 0, int epoch = -1,
                                       bit discarded = 0);
    reference_model::remote_issue(CMD_WRITE, 4'd0, 2'd0, 5'd0, word, strobes, data, gap, 0, epoch, discarded, 0);
  endfunction

  function automatic void remote_atomic(logic [3:0] op, logic [1:0] size, logic [4:0] offset, int word,
                                        logic [255:0] bus, int gap = 0, bit measured = 0);
    reference_model::remote_issue(CMD_ATOMIC, op, size, offset, word, operand_strobes(op, size, offset), bus, gap,
                                  measured, -1, 0, 0);
  endfunction

  function automatic void remote_drop_all();
    reference_model::remote_drop_all();
  endfunction

  function automatic void axi_write(logic [3:0] id, logic [31:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    reference_model::axi_write(id, addr, len, size, burst);
  endfunction

  function automatic void axi_read(logic [3:0] id, logic [31:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    reference_model::axi_read(id, addr, len, size, burst);
  endfunction

  function automatic void axi_atomic(logic [3:0] id, logic [5:0] awatop, logic [31:0] addr, logic [2:0] awsize,
                                     logic [255:0] bus, logic [31:0] strb, logic [7:0] len = 8'd0);
    reference_model::axi_atomic(id, awatop, addr, awsize, bus, strb, len);
  endfunction

  function automatic void axi_drop_all();
    reference_model::axi_drop_all();
  endfunction

  function automatic void relax_master(int master, int socket);
    reference_model::relax_master(master, socket);
  endfunction

  function automatic void peer_read(logic [3:0] id, int socket, int word, logic [7:0] len = 8'd0);
    reference_model::peer_read(id, socket, word, len);
  endfunction

  function automatic void peer_write(logic [3:0] id, int socket, int word, logic [255:0] data, logic [31:0] strb);
    reference_model::peer_write(id, socket, word, data, strb);
  endfunction

  function automatic void peer_atomic(logic [3:0] id, logic [5:0] awatop, int socket, int word, logic [3:0] op,
                                      logic [1:0] size, logic [4:0] offset, logic [255:0] bus);
    reference_model::peer_atomic(id, awatop, socket, word, op, size, offset, bus);
  endfunction

  function automatic void peer_drop_all();
    reference_model::peer_drop_all();
  endfunction

  function automatic void measure_start();
    measure_count = 0;
    measure_first = 0;
    measure_last = 0;
  endfunction

  function automatic bit traffic_idle();
    return remote_queue.size() == 0 && remote_expect.size() == 0 && link_pending == 0
        && axi_pending() == 0 && peer_pending() == 0 && csr_queue.size() == 0 && !csr_busy;
  endfunction

endpackage

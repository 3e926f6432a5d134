// Link controller acting for the three other sockets, with credit and per-tag response checks.
module rme_tb_link
  import rme_tb_pkg::*;
(
  input  logic         clk,
  output logic         flit_rx_valid,
  output logic         flit_rx_vc,
  output logic [39:0]  flit_rx_hdr,
  output logic [31:0]  flit_rx_strb,
  output logic [255:0] flit_rx_data,
  input  logic [1:0]   flit_rx_credit,
  input  logic         flit_tx_valid,
  input  logic         flit_tx_vc,
  input  logic [39:0]  flit_tx_hdr,
  input  logic [31:0]  flit_tx_strb,
  input  logic [255:0] flit_tx_data,
  output logic [1:0]   flit_tx_credit,
  input  logic         flit_ready
);

  typedef struct packed {
    logic [39:0] header;
    logic [255:0] data;
    int due;
  } reply_t;

  reply_t replies [$];
  bit endpoint_tag_busy [128];

  // DRIVEN SIGNALS
  // Valid and credit pulses are masked with flit_ready, so nothing reaches the endpoint while it is in reset.
  logic send_valid = 1'b0;
  logic send_vc = 1'b0;
  logic [39:0] send_header = '0;
  logic [31:0] send_strobes = '0;
  logic [255:0] send_data = '0;
  logic [1:0] credit_pulse = '0;

  assign flit_rx_valid = send_valid & flit_ready;
  assign flit_rx_vc = send_vc;
  assign flit_rx_hdr = send_header;
  assign flit_rx_strb = send_strobes;
  assign flit_rx_data = send_data;
  assign flit_tx_credit = credit_pulse & {2{flit_ready}};

  // STATE
  int cycle = 0;
  int rx_credits [2];                      // flits the bench may still send
  int tx_given [2];                        // flits the endpoint may still send
  int tx_owed [2];                         // freed entries not yet returned
  int rate_account = 0;
  int last_request = -1000;
  int sent_key = -1;
  bit ready_before = 1'b0;

  initial begin
    for (int v = 0; v < 2; v++) begin
      rx_credits[v] = 0;
      tx_given[v] = 0;
      tx_owed[v] = 0;
    end
    for (int t = 0; t < 128; t++)
      endpoint_tag_busy[t] = 0;
  end

  // tags rotate over every source socket and index
  int tag_next = 0;

  function automatic int free_tag();
    for (int i = 0; i < TAGS; i++) begin
      int tag;
      tag = (tag_next + i) % TAGS;
      if (tag / 128 != int'(own_socket) && !remote_tag_busy[tag])
        return tag;
    end
    return -1;
  endfunction

  function automatic void link_down();
    for (int v = 0; v < 2; v++) begin
      rx_credits[v] = 0;
      tx_given[v] = 0;
      tx_owed[v] = 0;
    end
    replies.delete();
    for (int t = 0; t < 128; t++)
      endpoint_tag_busy[t] = 0;
    remote_drop_all();
    owner_clear();
    link_downs++;
  endfunction

  // RESPONSES TO THE BENCH'S REQUESTS
  function automatic void check_response();
    int tag;
    remote_expect_t outcome;
    tag = int'(flit_tx_hdr[3:2]) * 128 + int'(flit_tx_hdr[10:4]);
    rsp_flits_seen++;
    if (flit_tx_hdr[39:11] != 0)
      fail($sformatf("response header %h has bits set above the tag", flit_tx_hdr));
    if (!remote_expect.exists(tag)) begin
      fail($sformatf("response for socket %0d tag %0d matches no request", tag / 128, tag % 128));
      return;
    end
    outcome = remote_expect[tag];
    if (outcome.sent < 0)
      fail($sformatf("response for tag %0d came before its request", tag));
    if (flit_tx_hdr[1:0] != outcome.status)
      fail($sformatf("word %0d tag %0d: status %0d, expected %0d", outcome.key % WORDS, tag, flit_tx_hdr[1:0], outcome.status));
    else if (outcome.status != RESP_OKAY) begin
      if (flit_tx_data != '0)
        fail($sformatf("word %0d tag %0d: error response carries data", outcome.key % WORDS, tag));
    end else begin
      if (outcome.write_ack && flit_tx_data != '0)
        fail($sformatf("word %0d: write acknowledge carries data", outcome.key % WORDS));
      if (outcome.check_data && flit_tx_data !== outcome.data)
        fail($sformatf("word %0d tag %0d: data %h, expected %h", outcome.key % WORDS, tag, flit_tx_data, outcome.data));
    end
    last_latency = cycle - 1 - outcome.sent;
    if (outcome.measured) begin
      if (measure_count == 0)
        measure_first = cycle - 1;
      measure_last = cycle - 1;
      measure_count++;
    end
    order_answer(outcome, tag, cycle - 1);
    word_release(outcome.key, CHANNEL_REMOTE, outcome.writes);
    remote_tag_busy[tag] = 0;
    remote_expect.delete(tag);
    remote_responses++;
  endfunction

  // REQUESTS FROM THE ENDPOINT TO OTHER SOCKETS
  function automatic void serve_request();
    logic [1:0] cmd;
    logic [3:0] op;
    logic [1:0] size;
    logic [4:0] offset;
    logic [1:0] destination;
    logic [1:0] source;
    int tag;
    int key;
    logic [1:0] status;
    logic [255:0] reply_data;

    cmd = flit_tx_hdr[1:0];
    op = flit_tx_hdr[5:2];
    size = flit_tx_hdr[7:6];
    offset = flit_tx_hdr[12:8];
    destination = flit_tx_hdr[24:23];
    source = flit_tx_hdr[26:25];
    tag = int'(flit_tx_hdr[33:27]);
    key = key_of(int'(destination), int'(flit_tx_hdr[22:13]));
    dut_requests++;
    endpoint_tag = tag;

    if (flit_tx_hdr[39:34] != 0)
      fail($sformatf("request header %h has bits set above the tag", flit_tx_hdr));
    if (source != own_socket)
      fail($sformatf("request names source socket %0d, own socket is %0d", source, own_socket));
    if (destination == own_socket)
      fail($sformatf("request to the own slice (word %0d) left on the link", key % WORDS));
    if (endpoint_tag_busy[tag])
      fail($sformatf("endpoint reused tag %0d while its response is pending", tag));
    endpoint_tag_busy[tag] = 1;
    if (cmd != CMD_READ)
      owner_request(key, tag);

    if (cmd == CMD_ATOMIC && flit_tx_strb != operand_strobes(op, size, offset))
      fail($sformatf("atomic to socket %0d word %0d has strobes %h", destination, key % WORDS, flit_tx_strb));

    // A word set to fail is answered with its error and not accessed.
    status = RESP_OKAY;
    reply_data = '0;
    if (peer_fault[key] != RESP_OKAY)
      status = peer_fault[key];
    else case (cmd)
      CMD_READ:
        reply_data = peer_word[key];
      CMD_WRITE:
        peer_word[key] = merge_bytes(peer_word[key], flit_tx_data, flit_tx_strb);
      CMD_ATOMIC: begin
        if (atomic_rejected(op, size, offset))
          status = RESP_SLVERR;
        else begin
          reply_data = peer_word[key];
          peer_word[key] = atomic_update(op, size, offset, peer_word[key], flit_tx_data);
        end
      end
      default: begin
        fail($sformatf("request with reserved command to socket %0d", destination));
        status = RESP_SLVERR;
      end
    endcase
    replies.push_back('{header: {29'd0, 7'(tag), source, status}, data: reply_data,
                        due: cycle + peer_latency_min + random_below(STREAM_LINK, peer_latency_max - peer_latency_min + 1)});
  endfunction

  // ENGINE
  always @(posedge clk) begin
    int reply_index;
    int tag;
    logic [1:0] pulse;

    cycle++;
    send_valid <= 1'b0;
    credit_pulse <= '0;

    if (bench_armed) begin

      // flit driven last cycle
      if (send_valid && flit_ready && sent_key >= 0) begin
        remote_expect[sent_key].sent = cycle - 1;
        remote_requests++;
        if (send_header[1:0] == CMD_ATOMIC)
          atomic_requests++;
        if (first_request_cycle < 0)
          first_request_cycle = cycle - 1;
      end
      sent_key = -1;

      // link state and endpoint credits
      if (!flit_ready) begin
        if (ready_before)
          link_down();
        if (flit_tx_valid)
          fail("endpoint sent a flit while flit_ready is low");
        if (flit_rx_credit != 0)
          fail("endpoint returned a credit while flit_ready is low");
      end else begin
        if (!ready_before) begin
          ready_rise_cycle = cycle - 1;
          first_credit_cycle = -1;
          first_request_cycle = -1;
          tx_owed[0] = TX_DEPTH;
          tx_owed[1] = TX_DEPTH;
        end
        for (int v = 0; v < 2; v++)
          if (flit_rx_credit[v]) begin
            rx_credits[v]++;
            if (first_credit_cycle < 0)
              first_credit_cycle = cycle - 1;
            if (rx_credits[v] > RX_DEPTH)
              fail($sformatf("endpoint returned more than %0d credits on VC %0d", RX_DEPTH, v));
          end

        // flit from the endpoint
        if (flit_tx_valid && release_watch[flit_tx_vc] && release_pulse[flit_tx_vc] >= 0) begin
          release_flit[flit_tx_vc] = cycle - 1;
          release_watch[flit_tx_vc] = 0;
        end
        if (flit_tx_valid) begin
          if (tx_given[flit_tx_vc] == 0)
            fail($sformatf("endpoint sent on VC %0d without a credit", flit_tx_vc));
          else
            tx_given[flit_tx_vc]--;
          tx_owed[flit_tx_vc]++;
          if (flit_tx_vc)
            check_response();
          else
            serve_request();
        end
      end
      ready_before = flit_ready;

      // credits back to the endpoint
      pulse = '0;
      for (int v = 0; v < 2; v++)
        if (flit_ready && tx_owed[v] > 0 && !hold_tx_credit[v] && random_below(STREAM_LINK, 100) < tx_credit_percent) begin
          pulse[v] = 1'b1;
          tx_owed[v]--;
          tx_given[v]++;
          if (release_watch[v] && release_pulse[v] < 0)
            release_pulse[v] = cycle;
        end
      credit_pulse <= pulse;

      // next flit: due replies first, then requests at the offered rate
      rate_account += remote_rate_num;
      if (rate_account > remote_rate_den + remote_rate_num)
        rate_account = remote_rate_den + remote_rate_num;
      reply_index = -1;
      foreach (replies[i])
        if (reply_index < 0 && replies[i].due <= cycle)
          reply_index = i;
      tag = free_tag();
      if (flit_ready && reply_index >= 0 && rx_credits[1] > 0) begin
        send_valid <= 1'b1;
        send_vc <= 1'b1;
        send_header <= replies[reply_index].header;
        send_strobes <= '0;
        send_data <= replies[reply_index].data;
        endpoint_tag_busy[replies[reply_index].header[10:4]] = 0;
        owner_answer(int'(replies[reply_index].header[10:4]));
        replies.delete(reply_index);
        rx_credits[1]--;
      end else if (flit_ready && remote_queue.size() > 0 && rx_credits[0] > 0 && tag >= 0
                   && rate_account >= remote_rate_den && cycle > last_request + remote_queue[0].gap) begin
        remote_request_t request;
        request = remote_queue.pop_front();
        send_valid <= 1'b1;
        send_vc <= 1'b0;
        send_header <= {6'd0, 7'(tag % 128), 2'(tag / 128), own_socket, request.word, request.offset,
                        request.size, request.op, request.cmd};
        send_strobes <= request.strobes;
        send_data <= request.data;
        remote_tag_busy[tag] = 1;
        tag_next = (tag + 1) % TAGS;
        request.outcome.serial = serial_next;
        serial_next++;
        order_note(request.outcome.key, request.outcome.serial, cycle);
        remote_expect[tag] = request.outcome;
        sent_key = tag;
        rx_credits[0]--;
        rate_account -= remote_rate_den;
        last_request = cycle;
      end
    end

    rx_credit_count[0] = rx_credits[0];
    rx_credit_count[1] = rx_credits[1];
    replies_pending = replies.size();
  end

endmodule

// Link controller with the sockets that no endpoint of the bench holds, and the link protocol checks.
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
  input  logic         flit_ready,
  output logic         peer_rx_valid,
  output logic         peer_rx_vc,
  output logic [39:0]  peer_rx_hdr,
  output logic [31:0]  peer_rx_strb,
  output logic [255:0] peer_rx_data,
  input  logic [1:0]   peer_rx_credit,
  input  logic         peer_tx_valid,
  input  logic         peer_tx_vc,
  input  logic [39:0]  peer_tx_hdr,
  input  logic [31:0]  peer_tx_strb,
  input  logic [255:0] peer_tx_data,
  output logic [1:0]   peer_tx_credit,
  input  logic         peer_ready
);

  localparam int TRAIL_CYCLES = 200;
  localparam int ANSWER_CYCLES = 100;      // from the ACK to a NOTICE with a new epoch to the NOTICE that answers it

  // a NOTICE's epoch against the one its taker has learned for the sender
  localparam int FRESH_NO = 0;
  localparam int FRESH_YES = 1;
  localparam int FRESH_MAYBE = 2;          // the taker may or may not have taken an earlier one before its reset

  // kinds of queued response-channel flits from the controller's sockets
  localparam int ANSWER = 0;
  localparam int ACK = 1;
  localparam int STALE = 2;                // sent before its socket's reset, carries the old epoch

  // kinds of flits driven to an endpoint
  localparam int FROM_SOCKET = 0;
  localparam int FROM_QUEUE = 1;           // a request of remote_queue
  localparam int CARRIED = 2;              // from the other endpoint

  typedef struct packed {
    logic [39:0] header;
    logic [255:0] data;
    int port;
    int kind;
    int source;
    int due;
    bit held;
    bit ghost;                             // answers a request from before the endpoint's reset
    bit forced;                            // passes every hold and the order of its socket
  } reply_t;

  typedef struct packed {
    logic [39:0] header;
    logic [255:0] data;
    logic [31:0] strobes;
    int from;
    int due;
  } carried_t;

  typedef struct packed {
    bit valid;
    bit vc;
    logic [39:0] header;
    logic [255:0] data;
    int kind;
    int key;                               // remote_queue tag, or source port of a carried flit
    bit stale;                             // a reply that the endpoint must discard
  } drive_t;

  typedef struct packed {
    int source;
    logic [2:0] epoch;
    int serial;
    int fresh;                             // FRESH_NO, FRESH_YES or FRESH_MAYBE for the endpoint that takes it
  } notice_t;

  typedef struct packed {
    int serial;
    bit stale;
  } owed_t;

  // responses delivered to the endpoint whose buffer entry it has not freed, in delivery order
  typedef struct packed {
    beat_ref_t ref_beat;
    bit bound;
    int source;
  } unfreed_t;

  reply_t replies [$];
  unfreed_t unfreed [$];
  int initial_credits = 0;                 // response credits of the rise still to come
  carried_t carried [ENDPOINTS][2][$];
  reply_t notices [$];                     // NOTICEs of reset sockets, on the request channel
  notice_t notices_taken [ENDPOINTS][$];   // delivered to the endpoint and not yet answered by its ACK
  owed_t owed [ENDPOINTS][int];            // requests delivered to the endpoint, by source socket and tag

  // DRIVEN SIGNALS
  // Valid and credit pulses are masked with flit_ready, so nothing reaches an endpoint while it is in reset.
  drive_t drive [ENDPOINTS] = '{default: '0};
  drive_t driven [ENDPOINTS] = '{default: '0};   // what was driven in the last cycle
  logic [31:0] strobes_driven [ENDPOINTS] = '{default: '0};
  logic [1:0] credit_pulse [ENDPOINTS] = '{default: '0};

  assign flit_rx_valid = drive[0].valid & flit_ready;
  assign flit_rx_vc = drive[0].vc;
  assign flit_rx_hdr = drive[0].header;
  assign flit_rx_strb = strobes_driven[0];
  assign flit_rx_data = drive[0].data;
  assign flit_tx_credit = credit_pulse[0] & {2{flit_ready}};
  assign peer_rx_valid = drive[1].valid & peer_ready;
  assign peer_rx_vc = drive[1].vc;
  assign peer_rx_hdr = drive[1].header;
  assign peer_rx_strb = strobes_driven[1];
  assign peer_rx_data = drive[1].data;
  assign peer_tx_credit = credit_pulse[1] & {2{peer_ready}};

  // STATE
  int cycle = 0;
  int rx_credits [ENDPOINTS][2];           // flits the controller may still send
  int tx_given [ENDPOINTS][2];             // flits the endpoint may still send
  int tx_owed [ENDPOINTS][2];              // freed entries not yet returned
  int tx_occupied [ENDPOINTS][2];          // entries holding flits for the other endpoint
  int last_due [ENDPOINTS][2];
  int tag_dest [ENDPOINTS][128];           // socket of each open request of an endpoint, or -1
  int delivered_serial [ENDPOINTS];
  int rise_cycle [ENDPOINTS];
  int first_pulse [ENDPOINTS];             // first request-channel credit pulse after the rise
  int first_notice [ENDPOINTS];
  bit response_sent [ENDPOINTS];           // a response flit left the endpoint since the rise
  logic [7:0] learned [ENDPOINTS][SOCKETS];     // socket epochs that each endpoint may use, one bit each
  logic [7:0] trail_epochs [ENDPOINTS][SOCKETS]; // those before the last NOTICE that the endpoint answered
  bit trail_on [ENDPOINTS][SOCKETS];
  int trail_until [ENDPOINTS][SOCKETS];
  int answers_due [ENDPOINTS][SOCKETS];    // NOTICEs that the endpoint must answer with its own
  int answers_maybe [ENDPOINTS][SOCKETS];
  int answers_sent [ENDPOINTS][SOCKETS];
  int answers_acked [ENDPOINTS][SOCKETS];  // of answers_due, those whose NOTICE the endpoint has acknowledged
  int answer_since [ENDPOINTS][SOCKETS];
  bit notice_due [ENDPOINTS];              // NOTICEs still to be sent after a core-only reset
  bit full_credit [ENDPOINTS];             // no controller entry was taken at the rise
  bit reset_joint [ENDPOINTS];             // the last reset was of both domains
  bit ready_before [ENDPOINTS];
  bit turn [ENDPOINTS];
  int rate_account = 0;
  int last_request = -1000;

  initial begin
    for (int p = 0; p < ENDPOINTS; p++) begin
      ready_before[p] = 1'b0;
      notice_due[p] = 1'b0;
      full_credit[p] = 1'b0;
      reset_joint[p] = 1'b0;
      turn[p] = 1'b0;
      delivered_serial[p] = 0;
      rise_cycle[p] = -1;
      first_pulse[p] = -1;
      first_notice[p] = -1;
      response_sent[p] = 0;
      for (int v = 0; v < 2; v++) begin
        rx_credits[p][v] = 0;
        tx_given[p][v] = 0;
        tx_owed[p][v] = 0;
        tx_occupied[p][v] = 0;
        last_due[p][v] = 0;
      end
      for (int t = 0; t < 128; t++)
        tag_dest[p][t] = -1;
      for (int s = 0; s < SOCKETS; s++) begin
        learned[p][s] = 8'd1;
        trail_epochs[p][s] = '0;
        trail_on[p][s] = 0;
        trail_until[p][s] = 0;
        answers_clear(p, s);
      end
    end
  end

  function automatic void answers_clear(int port, int socket);
    answers_due[port][socket] = 0;
    answers_maybe[port][socket] = 0;
    answers_sent[port][socket] = 0;
    answers_acked[port][socket] = 0;
    answer_since[port][socket] = 0;
  endfunction

  function automatic int socket_of(int port);
    return (port == 0) ? int'(own_socket) : int'(pair_socket);
  endfunction

  function automatic int port_of(int socket);
    if (socket == int'(own_socket))
      return 0;
    if (pair_mode && socket == int'(pair_socket))
      return 1;
    return -1;
  endfunction

  function automatic bit port_on(int port);
    return port == 0 || pair_mode;
  endfunction

  function automatic bit ready_of(int port);
    return (port == 0) ? flit_ready : peer_ready;
  endfunction

  function automatic string endpoint_name(int port);
    if (port == 0)
      return "endpoint";
    return "second endpoint";
  endfunction

  // The endpoint uses the epoch that it learned last, or that of a NOTICE from the socket that it may
  // have taken already.
  function automatic bit epoch_known(int port, int socket, logic [2:0] epoch);
    if (learned[port][socket][epoch])
      return 1;
    for (int i = 0; i < notices_taken[port].size(); i++)
      if (notices_taken[port][i].source == socket && notices_taken[port][i].epoch == epoch)
        return 1;
    return 0;
  endfunction

  // The endpoint got its whole request credit at the rise, one pulse per cycle.
  function automatic bit credits_steady(int port);
    return full_credit[port] && tx_credit_percent >= 100 && ((port == 0) ? !hold_tx_credit[0] : !hold_peer_credit[0]);
  endfunction

  function automatic bit all_noticed(int port);
    for (int s = 0; s < SOCKETS; s++)
      if (s != socket_of(port) && !notice_sent[port][s])
        return 0;
    return 1;
  endfunction

  function automatic void wait_over(int port);
    for (int s = 0; s < SOCKETS; s++)
      if (s != socket_of(port) && !socket_answered[port][s])
        return;
    handshake_on[port] = 0;
    drops_release(port, rise_cycle[port]);
  endfunction

  // tags rotate over every source socket and index
  int tag_next = 0;

  function automatic int free_tag(int source);
    for (int i = 0; i < TAGS; i++) begin
      int tag;
      tag = (tag_next + i) % TAGS;
      if (socket_modeled(tag / 128) && (source < 0 || tag / 128 == source) && !socket_waiting[tag / 128][0]
          && !remote_tag_busy[tag])
        return tag;
    end
    return -1;
  endfunction

  function automatic logic [39:0] response_header(logic [1:0] status, int dest, int tag, int source, logic [2:0] epoch,
                                                  bit ack, logic [2:0] notice_epoch);
    return {20'd0, notice_epoch, ack, epoch, 2'(source), 7'(tag), 2'(dest), status};
  endfunction

  function automatic logic [39:0] notice_header(int source, int dest);
    return {socket_epoch[source], 10'd0, 2'(source), 2'(dest), 10'd0, 5'd0, 2'd0, 4'd0, CMD_NOTICE};
  endfunction

  function automatic void queue_reply(int port, int kind, int source, logic [39:0] header, logic [255:0] data, bit held);
    replies.push_back('{header: header, data: data, port: port, kind: kind, source: source,
                        due: cycle + peer_latency_min + random_below(STREAM_LINK, peer_latency_max - peer_latency_min + 1),
                        held: held, ghost: 0, forced: 0});
  endfunction

  // A controller buffer entry of an endpoint is freed; while its flit_ready is low the free entries are
  // counted at the rise instead.
  function automatic void entry_freed(int port, int vc);
    tx_occupied[port][vc]--;
    if (ready_before[port])
      tx_owed[port][vc]++;
  endfunction

  function automatic void remote_close(int tag);
    remote_forget_sent(remote_expect[tag]);
    remote_tag_busy[tag] = 0;
    remote_expect.delete(tag);
  endfunction

  // The word of a request that was sent is released. A lost request made its word unknown at the reset.
  function automatic void remote_forget_sent(remote_expect_t outcome);
    if (outcome.writes && !outcome.discarded && !outcome.lost)
      key_unknown(outcome.key);
    word_release(outcome.key, CHANNEL_REMOTE, outcome.writes);
  endfunction

  // LINK DOWN AND UP
  function automatic void link_down(int port);
    for (int v = 0; v < 2; v++) begin
      rx_credits[port][v] = 0;
      tx_given[port][v] = 0;
      tx_owed[port][v] = 0;
      for (int i = 0; i < carried[port][v].size(); i++)
        entry_freed(carried[port][v][i].from, v);
      carried[port][v].delete();
    end
    foreach (replies[i])
      if (replies[i].port == port && replies[i].kind == ANSWER)
        replies[i].ghost = 1;
    owed[port].delete();
    for (int i = 0; i < notices_taken[port].size(); i++)
      learned[port][notices_taken[port][i].source][notices_taken[port][i].epoch] = 1'b1;
    notices_taken[port].delete();
    for (int t = 0; t < 128; t++)
      tag_dest[port][t] = -1;
    for (int s = 0; s < SOCKETS; s++) begin
      notice_sent[port][s] = 0;
      socket_answered[port][s] = 0;
      answers_clear(port, s);
    end
    handshake_on[port] = 0;
    notice_due[port] = 0;
    if (port == 0) begin
      remote_drop_all();
      owner_clear();
      link_downs++;
    end
  endfunction

  function automatic void link_up(int port);
    reset_joint[port] = joint_reset[port];
    if (joint_reset[port]) begin
      joint_reset[port] = 0;
      drops_release(port, cycle);
      endpoint_epoch[port] = '0;
      for (int s = 0; s < SOCKETS; s++) begin
        learned[port][s] = 8'd1;
        trail_on[port][s] = 0;
      end
    end else begin
      endpoint_epoch[port] = epoch_after(endpoint_epoch[port], 1);
      handshake_on[port] = 1;
      notice_due[port] = 1;
    end
    rise_cycle[port] = cycle - 1;
    if (port == 0) begin
      unfreed.delete();
      initial_credits = RX_DEPTH;
    end
    first_pulse[port] = -1;
    first_notice[port] = -1;
    response_sent[port] = 0;
    for (int v = 0; v < 2; v++)
      tx_owed[port][v] = TX_DEPTH - tx_occupied[port][v];
    full_credit[port] = tx_occupied[port][0] == 0;
    if (port == 0) begin
      ready_rise_cycle = cycle - 1;
      first_credit_cycle = -1;
      first_request_cycle = -1;
    end
  endfunction

  // SOCKETS OF THE CONTROLLER
  // A socket that is reset drops its own requests and the ACKs it owes, sends its answers from before
  // the reset only after the endpoint has answered, and announces its new epoch. Beats that the endpoint
  // has not yet sent to it may end in SLVERR until the endpoint's ACK, because the sweep takes every
  // entry issued before it, whatever epoch its packet then carries.
  function automatic void socket_reset(int socket);
    int closed [$];
    socket_epoch[socket] = epoch_after(socket_epoch[socket], 1);
    relax_open[socket] = 1;
    relax_epoch[socket] = socket_epoch[socket];
    refs_relax(socket);
    for (int port = 0; port < ENDPOINTS; port++)
      if (port_on(port)) begin
        socket_waiting[socket][port] = 1;
        foreach (replies[i])
          if (replies[i].port == port && replies[i].source == socket && replies[i].kind == ACK)
            closed.push_back(i);
        for (int i = closed.size() - 1; i >= 0; i--)
          replies.delete(closed[i]);
        closed.delete();
        foreach (replies[i])
          if (replies[i].port == port && replies[i].source == socket) begin
            if (port == 0 && !replies[i].ghost && replies[i].kind == ANSWER)
              owner_fail(int'(replies[i].header[10:4]));
            replies[i].kind = STALE;
            replies[i].held = 1;
          end
        // The controller discards a NOTICE to an endpoint in reset.
        if (ready_before[port])
          notices.push_back('{header: notice_header(socket, socket_of(port)), data: '0, port: port, kind: ANSWER,
                              source: socket, due: cycle, held: 0, ghost: 0, forced: 0});
      end
    foreach (remote_expect[tag])
      if (tag / 128 == socket)
        closed.push_back(tag);
    foreach (closed[i])
      remote_close(closed[i]);
  endfunction

  function automatic void socket_wait_over(int socket, int port);
    socket_waiting[socket][port] = 0;
    foreach (replies[i])
      if (replies[i].port == port && replies[i].source == socket && replies[i].kind == STALE && replies[i].held) begin
        replies[i].held = 0;
        replies[i].due = cycle + 1 + random_below(STREAM_LINK, 4);
      end
  endfunction

  // READ, WRITE or ATOMIC from an endpoint to a socket of the controller
  function automatic void socket_request(int port, int socket, logic [39:0] header, logic [31:0] strobes,
                                         logic [255:0] data);
    logic [1:0] cmd;
    logic [3:0] op;
    logic [1:0] size;
    logic [4:0] offset;
    logic [1:0] status;
    logic [255:0] reply_data;
    int tag;
    int key;
    bit held;

    cmd = header[1:0];
    op = header[5:2];
    size = header[7:6];
    offset = header[12:8];
    tag = int'(header[33:27]);
    key = key_of(socket, int'(header[22:13]));

    // A request with the socket's old epoch was issued before the endpoint took its NOTICE.
    if (header[39:37] != socket_epoch[socket]) begin
      if (port == 0)
        owner_fail(tag);
      tag_dest[port][tag] = -1;
      return;
    end

    // A word set to fail is answered with its error and not accessed.
    status = RESP_OKAY;
    reply_data = '0;
    if (peer_fault[key] != RESP_OKAY)
      status = peer_fault[key];
    else case (cmd)
      CMD_READ:
        reply_data = peer_word[key];
      CMD_WRITE:
        peer_word[key] = merge_bytes(peer_word[key], data, strobes);
      default: begin
        if (atomic_rejected(op, size, offset))
          status = RESP_SLVERR;
        else begin
          reply_data = peer_word[key];
          peer_word[key] = atomic_update(op, size, offset, peer_word[key], data);
        end
      end
    endcase
    held = 0;
    if (port == 0 && tag == hold_reply_tag) begin
      held = 1;
      held_tag_seen = 1;
    end
    queue_reply(port, ANSWER, socket, response_header(status, socket_of(port), tag, socket, socket_epoch[socket], 0, 3'd0),
                reply_data, held);
  endfunction

  // A NOTICE with a new epoch completes the socket's requests that wait for the endpoint, except those
  // sent with that epoch, and the socket answers it with a NOTICE of its own. Every NOTICE is answered
  // with an ACK after every answer that the socket owes.
  function automatic void socket_notice(int port, int socket, logic [2:0] epoch);
    int closed [$];
    if (epoch != socket_learned[socket][port]) begin
      socket_learned[socket][port] = epoch;
      if (port == 0) begin
        foreach (remote_expect[tag])
          if (tag / 128 == socket && (remote_expect[tag].lost || remote_expect[tag].stale))
            closed.push_back(tag);
        foreach (closed[i])
          remote_close(closed[i]);
      end
      if (socket_waiting[socket][port])
        socket_wait_over(socket, port);
      notices.push_back('{header: notice_header(socket, socket_of(port)), data: '0, port: port, kind: ANSWER,
                          source: socket, due: cycle, held: 0, ghost: 0, forced: 0});
    end
    queue_reply(port, ACK, socket, response_header(RESP_OKAY, socket_of(port), 0, socket, socket_epoch[socket], 1, epoch),
                '0, hold_acks[socket]);
  endfunction

  function automatic void socket_response(int port, int socket, logic [39:0] header, logic [255:0] data);
    if (header[16]) begin
      if (socket_waiting[socket][port] && header[19:17] == socket_epoch[socket])
        socket_wait_over(socket, port);
      return;
    end
    if (socket_waiting[socket][port] || header[15:13] != socket_learned[socket][port])
      return;
    if (port == 0)
      check_response(header, data);
    else
      fail($sformatf("second endpoint answered socket %0d, which sent it no request", socket));
  endfunction

  // RESPONSES TO THE BENCH'S REQUESTS
  function automatic void check_response(logic [39:0] header, logic [255:0] data);
    int tag;
    remote_expect_t outcome;
    tag = int'(header[3:2]) * 128 + int'(header[10:4]);
    rsp_flits_seen++;
    if (!remote_expect.exists(tag)) begin
      fail($sformatf("response for socket %0d tag %0d matches no request", tag / 128, tag % 128));
      return;
    end
    outcome = remote_expect[tag];
    if (outcome.stale || outcome.lost) begin
      string reason;
      reason = "with a stale epoch";
      if (outcome.lost)
        reason = "taken before the endpoint's reset";
      fail($sformatf("socket %0d tag %0d: answered a request %s", tag / 128, tag % 128, reason));
      remote_close(tag);
      return;
    end
    if (outcome.sent < 0)
      fail($sformatf("response for tag %0d came before its request", tag));
    if (header[1:0] != outcome.status)
      fail($sformatf("word %0d tag %0d: status %0d, expected %0d", outcome.key % WORDS, tag, header[1:0], outcome.status));
    else if (outcome.status != RESP_OKAY) begin
      if (data != '0)
        fail($sformatf("word %0d tag %0d: error response carries data", outcome.key % WORDS, tag));
    end else begin
      if (outcome.write_ack && data != '0)
        fail($sformatf("word %0d: write acknowledge carries data", outcome.key % WORDS));
      if (outcome.check_data && data !== outcome.data)
        fail($sformatf("word %0d tag %0d: data %h, expected %h", outcome.key % WORDS, tag, data, outcome.data));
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

  // CHECKS ON AN ENDPOINT'S REQUEST PACKETS
  function automatic void endpoint_request(int port, logic [39:0] header, logic [31:0] strobes, logic [255:0] data);
    logic [1:0] cmd;
    int dest;
    int tag;
    logic [2:0] epoch;
    string name;
    cmd = header[1:0];
    dest = int'(header[24:23]);
    tag = int'(header[33:27]);
    epoch = header[39:37];
    name = endpoint_name(port);

    if (header[36:34] != 0)
      fail($sformatf("%s: request header %h has bits set in [36:34]", name, header));
    if (int'(header[26:25]) != socket_of(port))
      fail($sformatf("%s: request names source socket %0d, own socket is %0d", name, header[26:25], socket_of(port)));
    if (dest == socket_of(port))
      fail($sformatf("%s: request to the own slice (word %0d) left on the link", name, header[22:13]));

    // A NOTICE goes to every other socket after a core-only reset, and once more in answer to each
    // NOTICE with a new epoch that the endpoint took.
    if (cmd == CMD_NOTICE) begin
      if (notice_due[port] && !notice_sent[port][dest]) begin
        if (first_notice[port] < 0) begin
          first_notice[port] = cycle - 1;
          if (first_pulse[port] >= 0 && !response_sent[port] && first_notice[port] - first_pulse[port] != 2)
            fail($sformatf("%s: first NOTICE %0d cycles after the first request credit, expected 2", name,
                           first_notice[port] - first_pulse[port]));
        end else if (credits_steady(port) && cycle - 1 - first_notice[port] > 8)
          fail($sformatf("%s: NOTICE to socket %0d came %0d cycles after the first", name, dest,
                         cycle - 1 - first_notice[port]));
        notice_sent[port][dest] = 1;
        notices_seen[port]++;
        if (all_noticed(port))
          notice_due[port] = 0;
        // it may stand for the answer to a NOTICE of that socket too
        if (answers_sent[port][dest] < answers_due[port][dest]) begin
          answers_sent[port][dest]++;
          answers_maybe[port][dest]++;
        end
      end else if (answers_sent[port][dest] < answers_due[port][dest] + answers_maybe[port][dest]) begin
        answers_sent[port][dest]++;
        answers_seen[port]++;
      end else begin
        string reason;
        reason = "that answers no NOTICE with a new epoch";
        if (notice_sent[port][dest])
          reason = "after its NOTICE of this reset, answering none";
        else if (reset_joint[port] && rise_cycle[port] >= 0)
          reason = "after a reset of both domains, answering none";
        fail($sformatf("%s: NOTICE to socket %0d %s", name, dest, reason));
      end
      if (tag != 0)
        fail($sformatf("%s: NOTICE with tag %0d", name, tag));
      if (epoch != endpoint_epoch[port])
        fail($sformatf("%s: NOTICE carries epoch %0d, expected %0d", name, epoch, endpoint_epoch[port]));
      if (data != '0)
        fail($sformatf("%s: NOTICE carries data", name));
      return;
    end

    requests_seen[port][dest]++;
    if (notice_due[port])
      fail($sformatf("%s: request to socket %0d before every NOTICE was sent", name, dest));
    if (handshake_on[port] && !socket_answered[port][dest])
      fail($sformatf("%s: request to socket %0d before that socket answered its NOTICE", name, dest));
    if (answers_acked[port][dest] > answers_sent[port][dest])
      fail($sformatf("%s: request to socket %0d ahead of the NOTICE that answers that socket's NOTICE", name, dest));
    // A packet issued before the endpoint took the NOTICE may leave soon after its ACK, ahead of the first
    // packet with the new epoch.
    if (!epoch_known(port, dest, epoch)
        && !(trail_on[port][dest] && trail_epochs[port][dest][epoch] && cycle <= trail_until[port][dest]))
      fail($sformatf("%s: request to socket %0d carries epoch %0d, expected one of %b or that of a NOTICE it took", name,
                     dest, epoch, learned[port][dest]));
    if (learned[port][dest][epoch])
      trail_on[port][dest] = 0;
    if (tag_dest[port][tag] >= 0)
      fail($sformatf("%s reused tag %0d while its request to socket %0d is open", name, tag, tag_dest[port][tag]));
    // A request with an epoch that its destination has left is never answered, and the NOTICE that
    // completes it may have been delivered already.
    if (port_of(dest) < 0 || !ready_before[port_of(dest)] || epoch == endpoint_epoch[port_of(dest)])
      tag_dest[port][tag] = dest;
    if (cmd == CMD_ATOMIC && strobes != operand_strobes(header[5:2], header[7:6], header[12:8]))
      fail($sformatf("%s: atomic to socket %0d word %0d has strobes %h", name, dest, header[22:13], strobes));
    if (port == 0) begin
      dut_requests++;
      endpoint_tag = tag;
      if (socket_modeled(dest))
        owner_request(key_of(dest, int'(header[22:13])), tag, cmd);
    end
  endfunction

  // CHECKS ON AN ENDPOINT'S RESPONSE PACKETS
  function automatic void endpoint_response(int port, logic [39:0] header, logic [31:0] strobes, logic [255:0] data);
    int dest;
    int tag;
    int key;
    string name;
    dest = int'(header[3:2]);
    tag = int'(header[10:4]);
    key = dest * 128 + tag;
    name = endpoint_name(port);
    response_sent[port] = 1;

    if (header[39:20] != 0)
      fail($sformatf("%s: response header %h has bits set in [39:20]", name, header));
    if (int'(header[12:11]) != socket_of(port))
      fail($sformatf("%s: response names source socket %0d, own socket is %0d", name, header[12:11], socket_of(port)));
    if (header[15:13] != endpoint_epoch[port])
      fail($sformatf("%s: response carries epoch %0d, expected %0d", name, header[15:13], endpoint_epoch[port]));
    if (strobes != 0)
      fail($sformatf("%s: response with strobes %h", name, strobes));

    if (header[16]) begin
      notice_t taken;
      int open;
      if (header[1:0] != RESP_OKAY || tag != 0 || data != '0)
        fail($sformatf("%s: ACK to socket %0d has status %0d, tag %0d or data", name, dest, header[1:0], tag));
      if (notices_taken[port].size() == 0) begin
        fail($sformatf("%s: ACK to socket %0d without a NOTICE", name, dest));
        return;
      end
      taken = notices_taken[port].pop_front();
      if (taken.source != dest)
        fail($sformatf("%s: ACK to socket %0d while the oldest NOTICE came from socket %0d", name, dest, taken.source));
      if (header[19:17] != taken.epoch)
        fail($sformatf("%s: ACK carries notice epoch %0d, the NOTICE had %0d", name, header[19:17], taken.epoch));
      open = 0;
      if (owed[port].first(key))
        do
          if (owed[port][key].serial < taken.serial && !owed[port][key].stale)
            open++;
        while (owed[port].next(key));
      if (open > 0)
        fail($sformatf("%s: ACK to socket %0d before %0d requests taken ahead of the NOTICE were answered", name, dest, open));
      if (taken.fresh != FRESH_NO) begin
        trail_epochs[port][dest] = learned[port][dest];
        trail_on[port][dest] = 1;
        trail_until[port][dest] = cycle + TRAIL_CYCLES;
      end
      learned[port][dest] = 8'd1 << taken.epoch;
      if (taken.fresh == FRESH_YES) begin
        answers_acked[port][dest]++;
        answer_since[port][dest] = cycle;
      end
      acks_seen[port]++;
      if (header[19:17] == relax_epoch[dest])
        relax_open[dest] = 0;
      return;
    end

    if (header[19:17] != 0)
      fail($sformatf("%s: response carries notice epoch %0d", name, header[19:17]));
    if (!owed[port].exists(key))
      fail($sformatf("%s: response to socket %0d tag %0d, which it has not taken since its reset", name, dest, tag));
    else begin
      if (owed[port][key].stale)
        fail($sformatf("%s: answered socket %0d tag %0d, a request with a stale epoch", name, dest, tag));
      else if (notices_taken[port].size() > 0 && owed[port][key].serial > notices_taken[port][0].serial)
        fail($sformatf("%s: answered socket %0d tag %0d, taken after the NOTICE of socket %0d, before its ACK", name, dest,
                       tag, notices_taken[port][0].source));
      owed[port].delete(key);
    end
  endfunction

  // FLIT FROM AN ENDPOINT
  function automatic void endpoint_flit(int port, bit vc, logic [39:0] header, logic [31:0] strobes, logic [255:0] data);
    int dest;
    int target;
    dest = vc ? int'(header[3:2]) : int'(header[24:23]);
    target = port_of(dest);
    if (tx_given[port][vc] == 0)
      fail($sformatf("%s sent on VC %0d without a credit", endpoint_name(port), vc));
    else
      tx_given[port][vc]--;
    if (vc)
      endpoint_response(port, header, strobes, data);
    else
      endpoint_request(port, header, strobes, data);

    if (target >= 0 && target != port) begin
      if (ready_before[target]) begin
        int due;
        due = cycle + random_below(STREAM_LINK, 3);
        last_due[target][vc] = (last_due[target][vc] > due) ? last_due[target][vc] : due;
        carried[target][vc].push_back('{header: header, data: data, strobes: strobes, from: port, due: last_due[target][vc]});
        tx_occupied[port][vc]++;
      end else
        tx_owed[port][vc]++;
      return;
    end
    tx_owed[port][vc]++;
    if (target == port)
      return;
    if (!vc) begin
      if (header[1:0] == CMD_NOTICE)
        socket_notice(port, dest, header[39:37]);
      else
        socket_request(port, dest, header, strobes, data);
    end else
      socket_response(port, dest, header, data);
  endfunction

  // FLIT TAKEN BY AN ENDPOINT
  function automatic void flit_taken(int port, drive_t taken);
    logic [39:0] header;
    int source;
    header = taken.header;
    if (!taken.vc) begin
      source = int'(header[26:25]);
      if (header[1:0] == CMD_NOTICE) begin
        logic [7:0] prior;
        int fresh;
        prior = learned[port][source];
        for (int i = 0; i < notices_taken[port].size(); i++)
          if (notices_taken[port][i].source == source)
            prior = 8'd1 << notices_taken[port][i].epoch;
        if (prior == 8'd1 << header[39:37])
          fresh = FRESH_NO;
        else if (!prior[header[39:37]])
          fresh = FRESH_YES;
        else
          fresh = FRESH_MAYBE;
        delivered_serial[port]++;
        notices_taken[port].push_back('{source: source, epoch: header[39:37], serial: delivered_serial[port], fresh: fresh});
        if (fresh == FRESH_YES)
          answers_due[port][source]++;
        if (fresh == FRESH_MAYBE)
          answers_maybe[port][source]++;
        if (fresh != FRESH_NO) begin
          if (handshake_on[port]) begin
            socket_answered[port][source] = 1;
            wait_over(port);
          end
          for (int t = 0; t < 128; t++)
            if (tag_dest[port][t] == source)
              tag_dest[port][t] = -1;
          if (port == 0)
            foreach (unfreed[i])
              if (unfreed[i].bound && unfreed[i].source == source)
                owner_relax(unfreed[i].ref_beat);
        end
      end else begin
        int key;
        key = source * 128 + int'(header[33:27]);
        delivered_serial[port]++;
        if (owed[port].exists(key) && !owed[port][key].stale)
          fail($sformatf("socket %0d reused tag %0d toward the %s while it is open", source, header[33:27],
                         endpoint_name(port)));
        owed[port][key] = '{serial: delivered_serial[port], stale: header[39:37] != endpoint_epoch[port]};
        // A NOTICE seen at the same edge may have closed it already.
        if (taken.kind == FROM_QUEUE && remote_expect.exists(taken.key)) begin
          remote_expect[taken.key].sent = cycle - 1;
          remote_requests++;
          if (header[1:0] == CMD_ATOMIC)
            atomic_requests++;
          if (first_request_cycle < 0)
            first_request_cycle = cycle - 1;
        end
      end
    end else begin
      bit bound;
      source = int'(header[12:11]);
      bound = 0;
      if (header[16]) begin
        if (handshake_on[port] && header[19:17] == endpoint_epoch[port] && notice_sent[port][source]) begin
          socket_answered[port][source] = 1;
          acks_taken[port]++;
          wait_over(port);
        end
      end else if (taken.stale)
        stale_delivered++;
      else if (!(handshake_on[port] && !socket_answered[port][source]) && tag_dest[port][header[10:4]] == source
               && epoch_known(port, source, header[15:13])) begin
        tag_dest[port][header[10:4]] = -1;
        if (port == 0 && socket_modeled(source)) begin
          bound = tag_ref_on[header[10:4]];
          if (bound)
            unfreed.push_back('{ref_beat: tag_ref[header[10:4]], bound: 1, source: source});
          owner_answer(int'(header[10:4]));
        end
      end
      if (port == 0 && !bound)
        unfreed.push_back('{ref_beat: '0, bound: 0, source: source});
    end
  endfunction

  // ENGINE
  function automatic void port_step(int port);
    bit up;
    bit tx_valid;
    bit tx_vc;
    logic [39:0] tx_header;
    logic [31:0] tx_strobes;
    logic [255:0] tx_data;
    logic [1:0] rx_credit;
    up = ready_of(port);
    tx_valid = (port == 0) ? flit_tx_valid : peer_tx_valid;
    tx_vc = (port == 0) ? flit_tx_vc : peer_tx_vc;
    tx_header = (port == 0) ? flit_tx_hdr : peer_tx_hdr;
    tx_strobes = (port == 0) ? flit_tx_strb : peer_tx_strb;
    tx_data = (port == 0) ? flit_tx_data : peer_tx_data;
    rx_credit = (port == 0) ? flit_rx_credit : peer_rx_credit;

    if (!up) begin
      if (ready_before[port])
        link_down(port);
      if (tx_valid)
        fail($sformatf("%s sent a flit while flit_ready is low", endpoint_name(port)));
      if (rx_credit != 0)
        fail($sformatf("%s returned a credit while flit_ready is low", endpoint_name(port)));
    end else begin
      if (!ready_before[port])
        link_up(port);
      ready_before[port] = 1'b1;
      for (int v = 0; v < 2; v++)
        if (rx_credit[v]) begin
          if (port == 0 && v == 1) begin
            if (initial_credits > 0)
              initial_credits--;
            else if (unfreed.size() > 0)
              void'(unfreed.pop_front());
          end
          rx_credits[port][v]++;
          if (port == 0 && first_credit_cycle < 0)
            first_credit_cycle = cycle - 1;
          if (rx_credits[port][v] > RX_DEPTH)
            fail($sformatf("%s returned more than %0d credits on VC %0d", endpoint_name(port), RX_DEPTH, v));
        end
      if (port == 0 && tx_valid && release_watch[tx_vc] && release_pulse[tx_vc] >= 0) begin
        release_flit[tx_vc] = cycle - 1;
        release_watch[tx_vc] = 0;
      end
      if (tx_valid)
        endpoint_flit(port, tx_vc, tx_header, tx_strobes, tx_data);
    end

    // the flit driven in the last cycle was taken only if flit_ready was high in it
    if (driven[port].valid && up)
      flit_taken(port, driven[port]);
    driven[port].valid = 0;
    ready_before[port] = up;
  endfunction

  function automatic void return_credits(int port);
    logic [1:0] pulse;
    pulse = '0;
    for (int v = 0; v < 2; v++) begin
      bit hold;
      hold = (port == 0) ? hold_tx_credit[v] : hold_peer_credit[v];
      if (ready_before[port] && tx_owed[port][v] > 0 && !hold && random_below(STREAM_LINK, 100) < tx_credit_percent) begin
        pulse[v] = 1'b1;
        tx_owed[port][v]--;
        tx_given[port][v]++;
        if (v == 0 && first_pulse[port] < 0)
          first_pulse[port] = cycle;
        if (port == 0 && release_watch[v] && release_pulse[v] < 0)
          release_pulse[v] = cycle;
      end
    end
    credit_pulse[port] <= pulse;
  endfunction

  function automatic void send(int port, bit vc, logic [39:0] header, logic [31:0] strobes, logic [255:0] data, int kind,
                               int key, bit stale);
    drive_t flit;
    flit = '{valid: 1'b1, vc: vc, header: header, data: data, kind: kind, key: key, stale: stale};
    drive[port] <= flit;
    strobes_driven[port] <= strobes;
    driven[port] = flit;
    rx_credits[port][vc]--;
  endfunction

  // eligible queued response for the port: an ACK or a stale answer keeps its place behind every earlier
  // flit of its socket, and an answer keeps its place behind those
  function automatic int reply_pick(int port);
    bit earlier [SOCKETS];
    bit barrier [SOCKETS];
    for (int s = 0; s < SOCKETS; s++) begin
      earlier[s] = 0;
      barrier[s] = 0;
    end
    foreach (replies[i])
      if (replies[i].port == port) begin
        int s;
        bit ordered;
        s = replies[i].source;
        if (replies[i].forced && replies[i].due <= cycle)
          return i;
        ordered = (replies[i].kind == ANSWER) ? !barrier[s] : !earlier[s];
        if (ordered && !replies[i].held && !hold_from[s] && replies[i].due <= cycle)
          return i;
        earlier[s] = 1;
        if (replies[i].kind != ANSWER)
          barrier[s] = 1;
      end
    return -1;
  endfunction

  function automatic void next_flit(int port);
    int reply_index;
    int notice_index;
    bit carried_response;
    bit carried_request;
    if (!ready_before[port])
      return;
    carried_response = carried[port][1].size() > 0 && carried[port][1][0].due <= cycle
                       && !(hold_ack_to[port] && carried[port][1][0].header[16]);
    carried_request = carried[port][0].size() > 0 && carried[port][0][0].due <= cycle
                      && !(hold_notice_to[port] && carried[port][0][0].header[1:0] == CMD_NOTICE);
    reply_index = reply_pick(port);
    notice_index = -1;
    foreach (notices[i])
      if (notice_index < 0 && notices[i].port == port)
        notice_index = i;

    // Right after a rise the controller's own request goes first, so that it meets the first credit.
    if (port == 0 && cycle - rise_cycle[0] < 4 && rx_credits[0][0] > 0 && notice_index < 0 && !carried_request
        && request_ready())
      reply_index = -1;
    if (rx_credits[port][1] > 0 && (carried_response || reply_index >= 0)) begin
      if (carried_response && (reply_index < 0 || turn[port])) begin
        carried_t flit;
        flit = carried[port][1].pop_front();
        send(port, 1'b1, flit.header, '0, flit.data, CARRIED, flit.from, 0);
        entry_freed(flit.from, 1);
      end else begin
        reply_t reply;
        reply = replies[reply_index];
        replies.delete(reply_index);
        send(port, 1'b1, reply.header, '0, reply.data, FROM_SOCKET, -1, reply.ghost || reply.kind == STALE);
        if (duplicate_answers && port == 0 && reply.kind == ANSWER && !reply.ghost) begin
          reply.ghost = 1;
          reply.data = ~reply.data;
          reply.due = cycle + 1;
          replies.push_back(reply);
        end
      end
      turn[port] = !turn[port];
      return;
    end

    if (rx_credits[port][0] == 0)
      return;
    if (notice_index >= 0) begin
      send(port, 1'b0, notices[notice_index].header, '0, '0, FROM_SOCKET, -1, 0);
      notices.delete(notice_index);
      return;
    end
    if (carried_request && (port != 0 || turn[port] || remote_queue.size() == 0)) begin
      carried_t flit;
      flit = carried[port][0].pop_front();
      send(port, 1'b0, flit.header, flit.strobes, flit.data, CARRIED, flit.from, 0);
      entry_freed(flit.from, 0);
      turn[port] = !turn[port];
      return;
    end
    if (port == 0)
      queue_request();
  endfunction

  function automatic bit request_ready();
    return remote_queue.size() > 0 && free_tag(remote_queue[0].source) >= 0 && rate_account >= remote_rate_den
        && cycle > last_request + remote_queue[0].gap;
  endfunction

  // requests of the controller's sockets at the offered rate
  function automatic void queue_request();
    int tag;
    remote_request_t request;
    logic [2:0] epoch;
    if (!request_ready())
      return;
    tag = free_tag(remote_queue[0].source);
    request = remote_queue.pop_front();
    epoch = (request.epoch >= 0) ? 3'(request.epoch) : socket_learned[tag / 128][0];
    if (epoch != endpoint_epoch[0] && !request.outcome.stale) begin
      request.outcome.stale = 1;
      if (request.outcome.writes)
        key_unknown(request.outcome.key);
    end
    if (request.outcome.stale)
      request.outcome.expire = cycle + STALE_WAIT;
    send(0, 1'b0, {epoch, 3'd0, 7'(tag % 128), 2'(tag / 128), own_socket, request.word, request.offset, request.size,
                   request.op, request.cmd},
         request.strobes, request.data, FROM_QUEUE, tag, 0);
    remote_tag_busy[tag] = 1;
    tag_next = (tag + 1) % TAGS;
    request.outcome.serial = serial_next;
    serial_next++;
    order_note(request.outcome.key, request.outcome.serial, cycle);
    remote_expect[tag] = request.outcome;
    rate_account -= remote_rate_den;
    last_request = cycle;
  endfunction

  // requests that must stay unanswered are closed once they had time to be answered wrongly
  function automatic void close_expired();
    int closed [$];
    foreach (remote_expect[tag])
      if (remote_expect[tag].stale && !remote_expect[tag].lost && remote_expect[tag].sent >= 0
          && cycle > remote_expect[tag].expire)
        closed.push_back(tag);
    foreach (closed[i])
      remote_close(closed[i]);
  endfunction

  // every NOTICE of a core-only reset must be sent soon after the endpoint holds credits, and every
  // answer soon after the ACK to the NOTICE that it answers
  function automatic void notices_overdue();
    for (int p = 0; p < ENDPOINTS; p++)
      for (int s = 0; s < SOCKETS; s++)
        if (port_on(p) && ready_before[p] && answers_acked[p][s] > answers_sent[p][s]
            && cycle - answer_since[p][s] > ANSWER_CYCLES) begin
          fail($sformatf("%s did not answer the NOTICE of socket %0d with one of its own", endpoint_name(p), s));
          answers_acked[p][s] = answers_sent[p][s];
        end
    for (int p = 0; p < ENDPOINTS; p++)
      if (port_on(p) && notice_due[p] && ready_before[p] && first_pulse[p] >= 0 && cycle - first_pulse[p] > 60) begin
        int sent;
        sent = 0;
        for (int s = 0; s < SOCKETS; s++)
          sent += notice_sent[p][s];
        fail($sformatf("%s sent %0d of 3 NOTICEs in the 60 cycles after its first request credit", endpoint_name(p), sent));
        notice_due[p] = 0;
      end
  endfunction

  // everything forgotten, for a power-up of every endpoint with the controller
  function automatic void restart();
    replies.delete();
    notices.delete();
    for (int p = 0; p < ENDPOINTS; p++) begin
      for (int v = 0; v < 2; v++) begin
        carried[p][v].delete();
        rx_credits[p][v] = 0;
        tx_given[p][v] = 0;
        tx_owed[p][v] = 0;
        tx_occupied[p][v] = 0;
        last_due[p][v] = 0;
      end
      owed[p].delete();
      notices_taken[p].delete();
      for (int t = 0; t < 128; t++)
        tag_dest[p][t] = -1;
      for (int s = 0; s < SOCKETS; s++) begin
        learned[p][s] = 8'd1;
        trail_on[p][s] = 0;
        answers_clear(p, s);
      end
      ready_before[p] = 1'b0;
      notice_due[p] = 1'b0;
      rise_cycle[p] = -1;
      first_pulse[p] = -1;
      first_notice[p] = -1;
    end
    rate_account = 0;
  endfunction

  always @(posedge clk) begin
    int pending;
    cycle++;
    for (int p = 0; p < ENDPOINTS; p++) begin
      drive[p].valid <= 1'b0;
      credit_pulse[p] <= '0;
    end

    if (link_restart) begin
      restart();
      link_restart = 0;
    end

    if (bench_armed) begin
      for (int s = 0; s < SOCKETS; s++)
        if (socket_reset_request[s]) begin
          socket_reset_request[s] = 0;
          socket_reset(s);
        end
      if (release_acks_epoch >= 0) begin
        foreach (replies[i])
          if (replies[i].kind == ACK && replies[i].header[19:17] == 3'(release_acks_epoch))
            replies[i].held = 0;
        release_acks_epoch = -1;
      end
      if (stray_ack_epoch >= 0) begin
        for (int s = 0; s < SOCKETS; s++)
          if (socket_modeled(s)) begin
            queue_reply(0, ACK, s, response_header(RESP_OKAY, int'(own_socket), 0, s, socket_epoch[s], 1,
                                                   3'(stray_ack_epoch)), '0, 0);
            replies[replies.size() - 1].forced = 1;
          end
        stray_ack_epoch = -1;
      end
      if (stray_socket >= 0) begin
        for (int t = 0; t < 128; t++) begin
          queue_reply(0, ANSWER, stray_socket,
                      response_header(RESP_OKAY, int'(own_socket), t, stray_socket, socket_epoch[stray_socket], 0, 3'd0),
                      {8{32'h5A00_0000 | 32'(t)}}, 0);
          replies[replies.size() - 1].ghost = 1;
          replies[replies.size() - 1].due = cycle + t;
        end
        stray_socket = -1;
      end
      // The answer carries the sending socket's current epoch, so only its source sets it apart from
      // the answer that the entry waits for.
      if (misdirect_tag >= 0) begin
        queue_reply(0, ANSWER, misdirect_socket,
                    response_header(misdirect_status, int'(own_socket), misdirect_tag, misdirect_socket,
                                    socket_epoch[misdirect_socket], 0, 3'd0),
                    {8{32'hC3C3_0000 | 32'(misdirect_tag)}}, 0);
        replies[replies.size() - 1].ghost = 1;
        replies[replies.size() - 1].forced = 1;
        misdirect_tag = -1;
      end
      if (release_reply_tag) begin
        foreach (replies[i])
          if (replies[i].kind == ANSWER && replies[i].port == 0 && int'(replies[i].header[10:4]) == hold_reply_tag)
            replies[i].held = 0;
        hold_reply_tag = -1;
        release_reply_tag = 0;
      end

      for (int p = 0; p < ENDPOINTS; p++)
        if (port_on(p))
          port_step(p);
      close_expired();
      notices_overdue();
      rate_account += remote_rate_num;
      if (rate_account > remote_rate_den + remote_rate_num)
        rate_account = remote_rate_den + remote_rate_num;
      for (int p = 0; p < ENDPOINTS; p++)
        if (port_on(p)) begin
          return_credits(p);
          next_flit(p);
        end
    end

    rx_credit_count[0] = rx_credits[0][0];
    rx_credit_count[1] = rx_credits[0][1];
    peer_rx_credit_count[0] = rx_credits[1][0];
    peer_rx_credit_count[1] = rx_credits[1][1];
    pending = replies.size() + notices.size();
    for (int p = 0; p < ENDPOINTS; p++)
      pending += carried[p][0].size() + carried[p][1].size();
    link_pending = pending;
    open_to_peer = 0;
    open_to_endpoint = 0;
    if (pair_mode)
      for (int t = 0; t < 128; t++) begin
        open_to_peer += (tag_dest[0][t] == int'(pair_socket));
        open_to_endpoint += (tag_dest[1][t] == int'(own_socket));
      end
  end

endmodule

// Unit testbench of the link partition with a bank responder and a flit peer.
module tb_rme_link;
  import rme_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic               cfg_enable = 1'b0;
  logic [1:0]         cfg_socket_id = 2'd0;
  logic               flit_rx_valid;
  logic               flit_rx_vc;
  logic [HDR_W-1:0]   flit_rx_hdr;
  logic [STRB_W-1:0]  flit_rx_strb;
  logic [DATA_W-1:0]  flit_rx_data;
  logic [1:0]         flit_rx_credit;
  logic               flit_tx_valid;
  logic               flit_tx_vc;
  logic [HDR_W-1:0]   flit_tx_hdr;
  logic [STRB_W-1:0]  flit_tx_strb;
  logic [DATA_W-1:0]  flit_tx_data;
  logic [1:0]         flit_tx_credit;
  logic               flit_ready;
  logic [3:0]         axi_awid;
  logic [31:0]        axi_awaddr;
  logic [7:0]         axi_awlen;
  logic [2:0]         axi_awsize;
  logic [1:0]         axi_awburst;
  logic [5:0]         axi_awatop;
  logic               axi_awvalid;
  logic               axi_awready;
  logic [DATA_W-1:0]  axi_wdata;
  logic [STRB_W-1:0]  axi_wstrb;
  logic               axi_wlast;
  logic               axi_wvalid;
  logic               axi_wready;
  logic [3:0]         axi_bid;
  logic [1:0]         axi_bresp;
  logic               axi_bvalid;
  logic               axi_bready;
  logic [3:0]         axi_arid;
  logic [31:0]        axi_araddr;
  logic [7:0]         axi_arlen;
  logic [2:0]         axi_arsize;
  logic [1:0]         axi_arburst;
  logic               axi_arvalid;
  logic               axi_arready;
  logic [3:0]         axi_rid;
  logic [DATA_W-1:0]  axi_rdata;
  logic [1:0]         axi_rresp;
  logic               axi_rlast;
  logic               axi_rvalid;
  logic               axi_rready;
  logic               lreq_valid;
  logic [1:0]         lreq_bank;
  logic [ROW_W-1:0]   lreq_row;
  logic [1:0]         lreq_cmd;
  logic [3:0]         lreq_atop;
  logic [1:0]         lreq_size;
  logic [4:0]         lreq_offset;
  logic [TAG_W-1:0]   lreq_tag;
  logic [STRB_W-1:0]  lreq_strb;
  logic [DATA_W-1:0]  lreq_data;
  logic               lreq_credit;
  logic               rreq_valid;
  logic [1:0]         rreq_bank;
  logic [ROW_W-1:0]   rreq_row;
  logic [1:0]         rreq_cmd;
  logic [3:0]         rreq_atop;
  logic [1:0]         rreq_size;
  logic [4:0]         rreq_offset;
  logic [TAG_W-1:0]   rreq_tag;
  logic [STRB_W-1:0]  rreq_strb;
  logic [DATA_W-1:0]  rreq_data;
  logic               rreq_credit;
  logic               lrsp_valid;
  logic [TAG_W-1:0]   lrsp_tag;
  logic [1:0]         lrsp_status;
  logic [DATA_W-1:0]  lrsp_data;
  logic               rrsp_valid;
  logic [TAG_W-1:0]   rrsp_tag;
  logic [1:0]         rrsp_status;
  logic [DATA_W-1:0]  rrsp_data;
  logic               rrsp_credit;
  logic [3:0]         scan_out;

  rme_link dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_joint_n    (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .cfg_enable     (cfg_enable),
    .cfg_socket_id  (cfg_socket_id),
    .flit_rx_valid  (flit_rx_valid),
    .flit_rx_vc     (flit_rx_vc),
    .flit_rx_hdr    (flit_rx_hdr),
    .flit_rx_strb   (flit_rx_strb),
    .flit_rx_data   (flit_rx_data),
    .flit_rx_credit (flit_rx_credit),
    .flit_tx_valid  (flit_tx_valid),
    .flit_tx_vc     (flit_tx_vc),
    .flit_tx_hdr    (flit_tx_hdr),
    .flit_tx_strb   (flit_tx_strb),
    .flit_tx_data   (flit_tx_data),
    .flit_tx_credit (flit_tx_credit),
    .flit_ready     (flit_ready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awatop     (axi_awatop),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .lreq_valid     (lreq_valid),
    .lreq_bank      (lreq_bank),
    .lreq_row       (lreq_row),
    .lreq_cmd       (lreq_cmd),
    .lreq_atop      (lreq_atop),
    .lreq_size      (lreq_size),
    .lreq_offset    (lreq_offset),
    .lreq_tag       (lreq_tag),
    .lreq_strb      (lreq_strb),
    .lreq_data      (lreq_data),
    .lreq_credit    (lreq_credit),
    .rreq_valid     (rreq_valid),
    .rreq_bank      (rreq_bank),
    .rreq_row       (rreq_row),
    .rreq_cmd       (rreq_cmd),
    .rreq_atop      (rreq_atop),
    .rreq_size      (rreq_size),
    .rreq_offset    (rreq_offset),
    .rreq_tag       (rreq_tag),
    .rreq_strb      (rreq_strb),
    .rreq_data      (rreq_data),
    .rreq_credit    (rreq_credit),
    .lrsp_valid     (lrsp_valid),
    .lrsp_tag       (lrsp_tag),
    .lrsp_status    (lrsp_status),
    .lrsp_data      (lrsp_data),
    .rrsp_valid     (rrsp_valid),
    .rrsp_tag       (rrsp_tag),
    .rrsp_status    (rrsp_status),
    .rrsp_data      (rrsp_data),
    .rrsp_credit    (rrsp_credit)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic require(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // CONTROL OUTPUTS AND COVERAGE
  int rob_full_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      require(!$isunknown({flit_ready, flit_tx_valid, flit_rx_credit, axi_awready, axi_wready, axi_arready,
                           axi_bvalid, axi_rvalid, lreq_valid, rreq_valid, rrsp_credit, scan_out}),
              "control output unknown");
      if (dut.beat_valid && !dut.rob_ready) begin
        rob_full_cycles++;
      end
    end
  end

  // AXI REQUESTS WHILE DISABLED
  // Ready is registered, so a request may still be taken in the first cycle after
  // cfg_enable falls, and never later.
  logic cfg_enable_before = 1'b0;
  int   w_beats = 0;

  always @(posedge clk) begin
    cfg_enable_before <= cfg_enable;
    if (rst_n && !cfg_enable_before) begin
      require(!(axi_awvalid && axi_awready), "AW taken while disabled");
      require(!(axi_arvalid && axi_arready), "AR taken while disabled");
    end
    if (rst_n && axi_wvalid && axi_wready) begin
      w_beats++;
    end
  end

  // REMOTE RESPONSE LOOP
  // The model of the top grants lane R in the cycle before rrsp_valid. The loop runs from
  // that grant to the credit pulse that it gets back, which the model spends in the cycle
  // the pulse arrives.
  int rrsp_grant_cycles [$];
  int rrsp_loop_last = 0;
  int rrsp_lane_cycle = 0;
  int rrsp_flit_delay = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rrsp_grant_cycles.delete();
    end else begin
      if (rrsp_credit) begin
        if (rrsp_grant_cycles.size() == 0) begin
          fail("rrsp credit without a response");
        end else begin
          rrsp_loop_last = cycle - rrsp_grant_cycles.pop_front();
        end
      end
      if (rrsp_valid) begin
        rrsp_grant_cycles.push_back(cycle - 1);
        rrsp_lane_cycle = cycle;
      end
      if (flit_tx_valid && flit_tx_vc == VC_RSP) begin
        rrsp_flit_delay = cycle - rrsp_lane_cycle;
      end
    end
  end

  // MEMORY MODELS
  // The slice behind the top is local_memory; remote sockets live in the peer. The mirrors
  // hold the values expected from the AXI side and are updated when a transaction is issued.
  logic [DATA_W-1:0] local_memory [1024];
  logic [DATA_W-1:0] local_mirror [1024];
  logic [DATA_W-1:0] remote_memory [4][1024];
  logic [DATA_W-1:0] remote_mirror [4][1024];

  initial begin
    for (int i = 0; i < 1024; i++) begin
      local_memory[i] = '0;
      local_mirror[i] = '0;
      for (int s = 0; s < 4; s++) begin
        remote_memory[s][i] = '0;
        remote_mirror[s][i] = '0;
      end
    end
  end

  function automatic logic [DATA_W-1:0] random_word();
    logic [DATA_W-1:0] word;
    for (int i = 0; i < 8; i++) begin
      word[i*32 +: 32] = $urandom;
    end
    return word;
  endfunction

  // Bank semantics of one request on the old word.
  function automatic logic [DATA_W-1:0] bank_apply(input logic [DATA_W-1:0] old, input logic [1:0] cmd,
                                                   input logic [3:0] atop, input logic [1:0] size,
                                                   input logic [4:0] offset, input logic [STRB_W-1:0] strb,
                                                   input logic [DATA_W-1:0] data);
    logic [DATA_W-1:0] result;
    logic [63:0] old_operand;
    logic [63:0] operand;
    logic [63:0] swap_value;
    logic [63:0] value;
    logic signed [63:0] old_signed;
    logic signed [63:0] operand_signed;
    int bytes;
    int shift;
    result = old;
    if (cmd == CMD_WRITE) begin
      for (int i = 0; i < STRB_W; i++) begin
        if (strb[i]) begin
          result[i*8 +: 8] = data[i*8 +: 8];
        end
      end
      return result;
    end
    if (cmd != CMD_ATOMIC) begin
      return old;
    end
    bytes = 1 << size;
    shift = 64 - 8 * bytes;
    old_operand = '0;
    operand = '0;
    swap_value = '0;
    for (int i = 0; i < bytes; i++) begin
      old_operand[i*8 +: 8] = old[(int'(offset) + i) * 8 +: 8];
      operand[i*8 +: 8] = data[(int'(offset) + i) * 8 +: 8];
      swap_value[i*8 +: 8] = data[((int'(offset) ^ bytes) + i) * 8 +: 8];
    end
    old_signed = $signed(old_operand << shift) >>> shift;
    operand_signed = $signed(operand << shift) >>> shift;
    case (atop)
      ATOP_ADD:  value = old_operand + operand;
      ATOP_CLR:  value = old_operand & ~operand;
      ATOP_EOR:  value = old_operand ^ operand;
      ATOP_SET:  value = old_operand | operand;
      ATOP_SMAX: value = (old_signed > operand_signed) ? old_operand : operand;
      ATOP_SMIN: value = (old_signed < operand_signed) ? old_operand : operand;
      ATOP_UMAX: value = (old_operand > operand) ? old_operand : operand;
      ATOP_UMIN: value = (old_operand < operand) ? old_operand : operand;
      ATOP_SWAP: value = operand;
      ATOP_CAS:  value = (old_operand == operand) ? swap_value : old_operand;
      default:   value = old_operand;
    endcase
    for (int i = 0; i < bytes; i++) begin
      result[(int'(offset) + i) * 8 +: 8] = value[i*8 +: 8];
    end
    return result;
  endfunction

  function automatic int index_of(input logic [1:0] bank, input logic [ROW_W-1:0] row);
    logic [1:0] low;
    low = bank ^ row[1:0] ^ row[3:2] ^ row[5:4] ^ row[7:6];
    return int'({row, low});
  endfunction

  // AXI MASTER
  typedef struct {
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [5:0]  atop;
  } address_t;

  typedef struct {
    logic [DATA_W-1:0] data;
    logic [STRB_W-1:0] strb;
    logic              last;
  } write_t;

  typedef struct {
    logic [DATA_W-1:0] data;
    logic [1:0]        resp;
    logic              last;
  } read_t;

  address_t    aw_queue [$];
  write_t      w_queue [$];
  address_t    ar_queue [$];
  read_t       r_expect [16][$];
  logic [1:0]  b_expect [16][$];
  int          valid_percent = 100;
  bit          w_hold = 1'b0;
  int          ready_percent = 100;
  int          r_count = 0;
  int          b_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        void'(aw_queue.pop_front());
      end
      if (axi_awvalid && !axi_awready) begin
      end else if (aw_queue.size() != 0 && ($urandom % 100) < valid_percent) begin
        axi_awvalid <= 1'b1;
        axi_awid <= aw_queue[0].id;
        axi_awaddr <= aw_queue[0].addr;
        axi_awlen <= aw_queue[0].len;
        axi_awsize <= aw_queue[0].size;
        axi_awburst <= aw_queue[0].burst;
        axi_awatop <= aw_queue[0].atop;
      end else begin
        axi_awvalid <= 1'b0;
      end

      if (axi_wvalid && axi_wready) begin
        void'(w_queue.pop_front());
      end
      if (axi_wvalid && !axi_wready) begin
      end else if (!w_hold && w_queue.size() != 0 && ($urandom % 100) < valid_percent) begin
        axi_wvalid <= 1'b1;
        axi_wdata <= w_queue[0].data;
        axi_wstrb <= w_queue[0].strb;
        axi_wlast <= w_queue[0].last;
      end else begin
        axi_wvalid <= 1'b0;
      end

      if (axi_arvalid && axi_arready) begin
        void'(ar_queue.pop_front());
      end
      if (axi_arvalid && !axi_arready) begin
      end else if (ar_queue.size() != 0 && ($urandom % 100) < valid_percent) begin
        axi_arvalid <= 1'b1;
        axi_arid <= ar_queue[0].id;
        axi_araddr <= ar_queue[0].addr;
        axi_arlen <= ar_queue[0].len;
        axi_arsize <= ar_queue[0].size;
        axi_arburst <= ar_queue[0].burst;
      end else begin
        axi_arvalid <= 1'b0;
      end

      axi_bready <= ($urandom % 100) < ready_percent;
      axi_rready <= ($urandom % 100) < ready_percent;
    end
  end

  // R AND B CHECKS
  always @(posedge clk) begin
    if (rst_n && axi_rvalid && axi_rready) begin
      r_count++;
      if (r_expect[axi_rid].size() == 0) begin
        fail($sformatf("unexpected R beat, id %0d", axi_rid));
      end else begin
        read_t expected;
        expected = r_expect[axi_rid].pop_front();
        check(axi_rresp == expected.resp, $sformatf("R id %0d resp %0d, expected %0d", axi_rid, axi_rresp, expected.resp));
        check(axi_rlast == expected.last, $sformatf("R id %0d last %0d, expected %0d", axi_rid, axi_rlast, expected.last));
        check(axi_rdata == expected.data, $sformatf("R id %0d data %h, expected %h", axi_rid, axi_rdata, expected.data));
      end
    end
    if (rst_n && axi_bvalid && axi_bready) begin
      b_count++;
      if (b_expect[axi_bid].size() == 0) begin
        fail($sformatf("unexpected B, id %0d", axi_bid));
      end else begin
        logic [1:0] expected;
        expected = b_expect[axi_bid].pop_front();
        check(axi_bresp == expected, $sformatf("B id %0d resp %0d, expected %0d", axi_bid, axi_bresp, expected));
      end
    end
  end

  function automatic logic [31:0] next_address(input logic [31:0] address, input logic [2:0] size);
    logic [31:0] step;
    step = 32'd1 << size;
    return (address & ~(step - 32'd1)) + step;
  endfunction

  function automatic logic [1:0] beat_status(input logic [31:0] address, input logic [2:0] size,
                                             input logic [1:0] burst);
    if (address[31:17] != 0) begin
      return RESP_DECERR;
    end
    if (burst != 2'b01 || size > 5) begin
      return RESP_SLVERR;
    end
    return RESP_OKAY;
  endfunction

  task automatic axi_write(input logic [3:0] id, input logic [31:0] address, input int beats,
                           input logic [2:0] size, input logic [1:0] burst);
    logic [1:0]  worst;
    logic [31:0] beat_address;
    address_t    request;
    request = '{id: id, addr: address, len: 8'(beats - 1), size: size, burst: burst, atop: 6'd0};
    aw_queue.push_back(request);
    worst = RESP_OKAY;
    beat_address = address;
    for (int beat = 0; beat < beats; beat++) begin
      write_t     write;
      logic [1:0] status;
      int         first;
      int         last;
      first = int'(beat_address[4:0]);
      last = int'((beat_address[4:0] & ~((5'd1 << size) - 5'd1))) + (1 << size) - 1;
      if (size > 5) begin
        last = 31;
      end
      write.data = random_word();
      write.strb = '0;
      for (int i = first; i <= last && i < 32; i++) begin
        write.strb[i] = ($urandom % 8) != 0;
      end
      write.last = beat == beats - 1;
      w_queue.push_back(write);
      status = beat_status(beat_address, size, burst);
      if (status == RESP_OKAY) begin
        if (beat_address[16:15] == cfg_socket_id) begin
          local_mirror[beat_address[14:5]] = bank_apply(local_mirror[beat_address[14:5]], CMD_WRITE, 0, 0, 0,
                                                        write.strb, write.data);
        end else begin
          remote_mirror[beat_address[16:15]][beat_address[14:5]] =
              bank_apply(remote_mirror[beat_address[16:15]][beat_address[14:5]], CMD_WRITE, 0, 0, 0,
                         write.strb, write.data);
        end
      end
      if (status > worst) begin
        worst = status;
      end
      beat_address = next_address(beat_address, size);
    end
    b_expect[id].push_back(worst);
  endtask

  task automatic axi_read(input logic [3:0] id, input logic [31:0] address, input int beats,
                          input logic [2:0] size, input logic [1:0] burst);
    logic [31:0] beat_address;
    address_t    request;
    request = '{id: id, addr: address, len: 8'(beats - 1), size: size, burst: burst, atop: 6'd0};
    ar_queue.push_back(request);
    beat_address = address;
    for (int beat = 0; beat < beats; beat++) begin
      read_t expected;
      expected.resp = beat_status(beat_address, size, burst);
      expected.last = beat == beats - 1;
      expected.data = '0;
      if (expected.resp == RESP_OKAY) begin
        expected.data = (beat_address[16:15] == cfg_socket_id) ? local_mirror[beat_address[14:5]]
                                                               : remote_mirror[beat_address[16:15]][beat_address[14:5]];
      end
      r_expect[id].push_back(expected);
      beat_address = next_address(beat_address, size);
    end
  endtask

  // AXI atomic of one beat (or an illegal longer burst); the operand fills the lanes.
  task automatic axi_atomic(input logic [3:0] id, input logic [31:0] address, input logic [2:0] size,
                            input logic [5:0] atop, input logic [7:0] length, input bit match = 1'b0);
    address_t    request;
    write_t      write;
    logic        legal;
    logic        returns_data;
    logic [3:0]  function_code;
    logic [1:0]  operand_size;
    logic [4:0]  alignment;
    logic [1:0]  status;
    read_t       expected;
    request = '{id: id, addr: address, len: length, size: size, burst: 2'b01, atop: atop};
    aw_queue.push_back(request);
    alignment = (5'd1 << size) - 5'd1;
    legal = (length == 0) && ((address[4:0] & alignment) == 0);
    function_code = {1'b0, atop[2:0]};
    operand_size = size[1:0];
    if (atop[5:4] == 2'b01 || atop[5:4] == 2'b10) begin
      legal = legal && !atop[3] && size <= 3;
    end else if (atop == 6'b110000) begin
      legal = legal && size <= 3;
      function_code = ATOP_SWAP;
    end else if (atop == 6'b110001) begin
      legal = legal && size >= 1 && size <= 4;
      function_code = ATOP_CAS;
      operand_size = size[1:0] - 2'd1;
    end else begin
      legal = 1'b0;
    end
    returns_data = atop[5:4] != 2'b01;
    status = (address[31:17] != 0) ? RESP_DECERR : legal ? RESP_OKAY : RESP_SLVERR;
    for (int beat = 0; beat <= int'(length); beat++) begin
      write.data = random_word();
      write.strb = '0;
      for (int i = 0; i < (1 << size) && i < 32; i++) begin
        write.strb[int'(address[4:0]) + i] = 1'b1;
      end
      write.last = beat == int'(length);
      if (match) begin
        logic [DATA_W-1:0] current;
        current = (address[16:15] == cfg_socket_id) ? local_mirror[address[14:5]]
                                                    : remote_mirror[address[16:15]][address[14:5]];
        for (int i = 0; i < (1 << operand_size); i++) begin
          write.data[(int'(address[4:0]) + i) * 8 +: 8] = current[(int'(address[4:0]) + i) * 8 +: 8];
        end
      end
      w_queue.push_back(write);
    end
    expected.data = '0;
    expected.resp = status;
    expected.last = 1'b1;
    if (status == RESP_OKAY) begin
      if (address[16:15] == cfg_socket_id) begin
        expected.data = local_mirror[address[14:5]];
        local_mirror[address[14:5]] = bank_apply(expected.data, CMD_ATOMIC, function_code, operand_size,
                                                 address[4:0], write.strb, write.data);
      end else begin
        expected.data = remote_mirror[address[16:15]][address[14:5]];
        remote_mirror[address[16:15]][address[14:5]] =
            bank_apply(expected.data, CMD_ATOMIC, function_code, operand_size, address[4:0], write.strb, write.data);
      end
    end
    if (returns_data) begin
      r_expect[id].push_back(expected);
    end
    b_expect[id].push_back(status);
  endtask

  // TOP MODEL: REQUEST PORTS AND BANKS
  // Ingress queues are checked against their depth. Requests execute on local_memory in
  // arrival order per port; local responses come back after a random latency, at most one
  // per cycle, and remote responses wait for rrsp credits.
  typedef struct {
    logic [1:0]        bank;
    logic [ROW_W-1:0]  row;
    logic [1:0]        cmd;
    logic [3:0]        atop;
    logic [1:0]        size;
    logic [4:0]        offset;
    logic [TAG_W-1:0]  tag;
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
  } request_t;

  typedef struct {
    int                due;
    logic [TAG_W-1:0]  tag;
    logic [1:0]        status;
    logic [DATA_W-1:0] data;
  } response_t;

  request_t  lreq_queue [$];
  request_t  rreq_queue [$];
  response_t lrsp_slots [int];
  response_t rrsp_pending [$];
  bit        lreq_stall = 1'b0;
  bit        rreq_stall = 1'b0;
  bit        rrsp_stall = 1'b0;
  int        rrsp_credits = RRSP_DEPTH;
  int        lreq_taken = 0;
  int        rreq_taken = 0;
  int        local_latency_min = 4;
  int        local_latency_span = 8;
  int        remote_latency = 7;

  function automatic request_t lreq_sample();
    return '{bank: lreq_bank, row: lreq_row, cmd: lreq_cmd, atop: lreq_atop, size: lreq_size,
             offset: lreq_offset, tag: lreq_tag, strb: lreq_strb, data: lreq_data};
  endfunction

  function automatic request_t rreq_sample();
    return '{bank: rreq_bank, row: rreq_row, cmd: rreq_cmd, atop: rreq_atop, size: rreq_size,
             offset: rreq_offset, tag: rreq_tag, strb: rreq_strb, data: rreq_data};
  endfunction

  function automatic response_t execute(input request_t request);
    response_t  response;
    int         index;
    index = index_of(request.bank, request.row);
    response.tag = request.tag;
    response.status = RESP_OKAY;
    response.data = local_memory[index];
    local_memory[index] = bank_apply(local_memory[index], request.cmd, request.atop, request.size,
                                     request.offset, request.strb, request.data);
    if (request.cmd == CMD_WRITE) begin
      response.data = '0;
    end
    return response;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      lreq_queue.delete();
      rreq_queue.delete();
      lrsp_slots.delete();
      rrsp_pending.delete();
      rrsp_credits = RRSP_DEPTH;
      lreq_credit <= 1'b0;
      rreq_credit <= 1'b0;
      lrsp_valid <= 1'b0;
      rrsp_valid <= 1'b0;
    end else begin
      if (lreq_valid) begin
        lreq_queue.push_back(lreq_sample());
        require(lreq_queue.size() <= INGRESS_DEPTH, "lreq ingress overflow");
        require(lreq_tag[TAG_W-1 -: 2] == cfg_socket_id, "lreq tag without own socket");
      end
      if (rreq_valid) begin
        rreq_queue.push_back(rreq_sample());
        require(rreq_queue.size() <= INGRESS_DEPTH, "rreq ingress overflow");
      end

      lreq_credit <= 1'b0;
      if (!lreq_stall && lreq_queue.size() != 0) begin
        response_t response;
        int        due;
        response = execute(lreq_queue.pop_front());
        lreq_taken++;
        due = cycle + local_latency_min + ($urandom % local_latency_span);
        while (lrsp_slots.exists(due)) begin
          due++;
        end
        response.due = due;
        lrsp_slots[due] = response;
        lreq_credit <= 1'b1;
      end

      rreq_credit <= 1'b0;
      if (!rreq_stall && rreq_queue.size() != 0) begin
        response_t response;
        response = execute(rreq_queue.pop_front());
        rreq_taken++;
        response.due = cycle + remote_latency;
        rrsp_pending.push_back(response);
        rreq_credit <= 1'b1;
      end

      lrsp_valid <= 1'b0;
      if (lrsp_slots.exists(cycle + 1)) begin
        lrsp_valid <= 1'b1;
        lrsp_tag <= lrsp_slots[cycle + 1].tag;
        lrsp_status <= lrsp_slots[cycle + 1].status;
        lrsp_data <= lrsp_slots[cycle + 1].data;
        lrsp_slots.delete(cycle + 1);
      end

      if (rrsp_credit) begin
        rrsp_credits++;
      end
      require(int'(dut.u_rrsp_queue.count) <= RRSP_DEPTH, "rrsp queue overflow");
      rrsp_valid <= 1'b0;
      if (!rrsp_stall && rrsp_credits > 0 && rrsp_pending.size() != 0 && rrsp_pending[0].due <= cycle) begin
        response_t response;
        response = rrsp_pending.pop_front();
        rrsp_credits--;
        rrsp_valid <= 1'b1;
        rrsp_tag <= response.tag;
        rrsp_status <= response.status;
        rrsp_data <= response.data;
      end
    end
  end

  // FLIT PEER
  // The peer holds the remote sockets' memory, answers request flits after a latency and
  // can inject request flits from another socket. It follows the link rules: its own counts are
  // zero while flit_ready is low, it sends nothing then, and it returns 8 credits per VC
  // when flit_ready rises.
  typedef struct {
    int                due;
    logic              vc;
    logic [HDR_W-1:0]  hdr;
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
    logic [DATA_W-1:0] expect_data;
  } flit_t;

  flit_t             peer_responses [$];
  flit_t             peer_injects [$];
  logic [DATA_W-1:0] inject_expect [int];
  int                peer_credits [2];
  int                peer_owed [2];
  int                peer_given [2];
  bit                peer_hold_credits = 1'b0;
  bit                peer_hold_send = 1'b0;
  bit                peer_misbehave = 1'b0;
  int                peer_latency = 5;
  int                tx_flits [2] = '{0, 0};
  int                rx_credit_pulses [2] = '{0, 0};

  always @(posedge clk) begin
    if (!rst_n || !flit_ready) begin
      peer_responses.delete();
      peer_injects.delete();
      inject_expect.delete();
      peer_credits = '{0, 0};
      peer_owed = '{8, 8};
      peer_given = '{0, 0};
      flit_tx_credit <= 2'b00;
      flit_rx_valid <= peer_misbehave;
      flit_rx_vc <= VC_REQ;
      flit_rx_hdr <= {6'd0, 7'd5, 2'd2, 2'd0, 10'd1, 5'd0, 2'd3, 4'd0, CMD_ATOMIC};
      flit_rx_strb <= '1;
      flit_rx_data <= '1;
      if (rst_n) begin
        require(!flit_tx_valid, "flit sent while flit_ready is low");
      end
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        if (flit_rx_credit[vc]) begin
          peer_credits[vc]++;
          rx_credit_pulses[vc]++;
          require(peer_credits[vc] <= RX_DEPTH, "receive credits above RX_DEPTH");
        end
      end

      if (flit_tx_valid) begin
        tx_flits[flit_tx_vc]++;
        peer_given[flit_tx_vc]--;
        require(peer_given[flit_tx_vc] >= 0, $sformatf("flit sent on VC %0d without credit", flit_tx_vc));
        peer_owed[flit_tx_vc]++;
        if (flit_tx_vc == VC_REQ) begin
          flit_t      response;
          logic [1:0] socket;
          int         index;
          logic [DATA_W-1:0] old;
          socket = flit_tx_hdr[24:23];
          index = int'(flit_tx_hdr[22:13]);
          check(flit_tx_hdr[26:25] == cfg_socket_id, "request packet source socket");
          check(socket != cfg_socket_id, "request packet to own socket");
          check(flit_tx_hdr[39:34] == 0, "request header high bits");
          old = remote_memory[socket][index];
          remote_memory[socket][index] = bank_apply(old, flit_tx_hdr[1:0], flit_tx_hdr[5:2], flit_tx_hdr[7:6],
                                                    flit_tx_hdr[12:8], flit_tx_strb, flit_tx_data);
          response.due = cycle + peer_latency;
          response.vc = VC_RSP;
          response.hdr = {27'd0, flit_tx_hdr[24:23], flit_tx_hdr[33:27], flit_tx_hdr[26:25], RESP_OKAY};
          response.strb = '0;
          response.data = (flit_tx_hdr[1:0] == CMD_WRITE) ? '0 : old;
          peer_responses.push_back(response);
        end else begin
          int key;
          key = int'({flit_tx_hdr[3:2], flit_tx_hdr[10:4]});
          check(flit_tx_hdr[39:16] == 0 && flit_tx_hdr[12:11] == cfg_socket_id, "response header high bits and source");
          check(flit_tx_strb == 0, "response strobes");
          if (!inject_expect.exists(key)) begin
            fail($sformatf("response packet for unknown tag %0d", key));
          end else begin
            check(flit_tx_hdr[1:0] == RESP_OKAY, "response packet status");
            check(flit_tx_data == inject_expect[key], $sformatf("response packet data for tag %0d", key));
            inject_expect.delete(key);
          end
        end
      end

      flit_tx_credit <= 2'b00;
      for (int vc = 0; vc < 2; vc++) begin
        if (!peer_hold_credits && peer_owed[vc] > 0) begin
          flit_tx_credit[vc] <= 1'b1;
          peer_owed[vc]--;
          peer_given[vc]++;
        end
      end

      flit_rx_valid <= 1'b0;
      if (!peer_hold_send && peer_responses.size() != 0 && peer_responses[0].due <= cycle && peer_credits[VC_RSP] > 0) begin
        flit_t flit;
        flit = peer_responses.pop_front();
        peer_credits[VC_RSP]--;
        flit_rx_valid <= 1'b1;
        flit_rx_vc <= flit.vc;
        flit_rx_hdr <= flit.hdr;
        flit_rx_strb <= flit.strb;
        flit_rx_data <= flit.data;
      end else if (!peer_hold_send && peer_injects.size() != 0 && peer_credits[VC_REQ] > 0
                   && !inject_expect.exists(int'({peer_injects[0].hdr[26:25], peer_injects[0].hdr[33:27]}))) begin
        // A requester reuses a tag only after its response, so the peer waits for it.
        flit_t flit;
        int    key;
        flit = peer_injects.pop_front();
        key = int'({flit.hdr[26:25], flit.hdr[33:27]});
        inject_expect[key] = flit.expect_data;
        peer_credits[VC_REQ]--;
        flit_rx_valid <= 1'b1;
        flit_rx_vc <= flit.vc;
        flit_rx_hdr <= flit.hdr;
        flit_rx_strb <= flit.strb;
        flit_rx_data <= flit.data;
      end
    end
  end

  // Remote atomic from another socket (socket 2 while the own socket is 0): add 1 to the
  // low doubleword of a word of this slice.
  int inject_tag = 0;

  task automatic inject_add(input int index);
    flit_t flit;
    flit.vc = VC_REQ;
    flit.hdr = {6'd0, 7'(inject_tag), cfg_socket_id ^ 2'd2, cfg_socket_id, 10'(index), 5'd0, 2'd3, ATOP_ADD,
                CMD_ATOMIC};
    flit.strb = 32'h0000_00ff;
    flit.data = 256'd1;
    flit.expect_data = local_mirror[index];
    local_mirror[index] = bank_apply(local_mirror[index], CMD_ATOMIC, ATOP_ADD, 2'd3, 5'd0, flit.strb, flit.data);
    peer_injects.push_back(flit);
    inject_tag = (inject_tag + 1) % 128;
  endtask

  // SEQUENCING HELPERS
  function automatic bit expectations_empty();
    for (int id = 0; id < 16; id++) begin
      if (r_expect[id].size() != 0 || b_expect[id].size() != 0) begin
        return 1'b0;
      end
    end
    return aw_queue.size() == 0 && w_queue.size() == 0 && ar_queue.size() == 0
        && inject_expect.size() == 0 && peer_injects.size() == 0;
  endfunction

  task automatic wait_idle(input string phase, input int limit);
    int start;
    start = cycle;
    while (!expectations_empty()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles", phase, limit));
        for (int id = 0; id < 16; id++) begin
          if (r_expect[id].size() != 0 || b_expect[id].size() != 0) begin
            $display("  id %0d: %0d R and %0d B outstanding", id, r_expect[id].size(), b_expect[id].size());
          end
        end
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // Credits held by each side once the link is idle: the peer holds all 8 receive credits
  // per VC and the DUT holds all the peer's buffer credits.
  task automatic check_credits(input string phase);
    check(peer_credits[0] == RX_DEPTH && peer_credits[1] == RX_DEPTH,
          $sformatf("%s: peer holds %0d/%0d receive credits", phase, peer_credits[0], peer_credits[1]));
    check(int'(dut.u_flit_tx.request_credits) == RX_DEPTH && int'(dut.u_flit_tx.response_credits) == RX_DEPTH,
          $sformatf("%s: DUT holds %0d/%0d transmit credits", phase, dut.u_flit_tx.request_credits,
                    dut.u_flit_tx.response_credits));
    check(int'(dut.u_lreq_port.credits) == INGRESS_DEPTH && int'(dut.u_rreq_port.credits) == INGRESS_DEPTH,
          $sformatf("%s: request port credits", phase));
    check(rrsp_credits == RRSP_DEPTH, $sformatf("%s: rrsp credits %0d", phase, rrsp_credits));
  endtask

  function automatic logic [31:0] word_address(input int socket, input int index);
    return {15'd0, 2'(socket), 10'(index), 5'd0};
  endfunction

  // Random write bursts on a new set of words, issued together with reads of the set
  // written by the previous call. The two sets never share a word.
  logic [31:0] previous_addresses [$];
  int          previous_lengths [$];
  logic [2:0]  previous_sizes [$];
  int          traffic_base = 0;

  task automatic random_traffic(input int bursts, input bit mixed_sockets);
    logic [31:0] addresses [$];
    int          lengths [$];
    logic [2:0]  sizes [$];
    for (int n = 0; n < previous_addresses.size(); n++) begin
      axi_read(4'($urandom), previous_addresses[n], previous_lengths[n], previous_sizes[n], 2'b01);
    end
    for (int n = 0; n < bursts; n++) begin
      int         socket;
      int         beats;
      logic [2:0] size;
      logic [31:0] address;
      socket = mixed_sockets ? ($urandom % 4) : 0;
      size = 3'($urandom % 6);
      beats = 1 + ($urandom % 4);
      if (size == 5 && ($urandom % 4) == 0) begin
        beats = 1 + ($urandom % 8);
      end
      address = word_address(socket, traffic_base + 20 * n) + 32'($urandom % 32);
      axi_write(4'($urandom), address, beats, size, 2'b01);
      addresses.push_back(address);
      lengths.push_back(beats);
      sizes.push_back(size);
    end
    previous_addresses = addresses;
    previous_lengths = lengths;
    previous_sizes = sizes;
    traffic_base = 10 - traffic_base;
  endtask

  // TESTS
  initial begin
    int start;
    int window;
    int count_before;

    repeat (10) @(posedge clk);
    check(!flit_ready && !axi_awready && !axi_arready && !axi_wready, "ready high during reset");
    rst_n <= 1'b1;
    cfg_enable <= 1'b1;
    repeat (30) @(posedge clk);
    check(flit_ready, "flit_ready after reset");
    check_credits("after reset");

    // single accesses
    axi_write(4'd1, word_address(0, 3), 1, 3'd5, 2'b01);
    axi_write(4'd2, word_address(1, 3), 1, 3'd5, 2'b01);
    wait_idle("single writes", 500);
    axi_read(4'd1, word_address(0, 3), 1, 3'd5, 2'b01);
    axi_read(4'd2, word_address(1, 3), 1, 3'd5, 2'b01);
    wait_idle("single reads", 500);
    $display("cycle %0d: single accesses done, %0d errors", cycle, errors);

    // random bursts, local and remote
    valid_percent = 70;
    ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      random_traffic(24, 1'b1);
      wait_idle("random bursts", 20000);
    end
    valid_percent = 100;
    ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      random_traffic(40, 1'b1);
      wait_idle("random bursts at full rate", 20000);
    end
    random_traffic(0, 1'b1);
    wait_idle("random reads", 20000);
    $display("cycle %0d: random bursts done, %0d R beats, %0d B, %0d errors", cycle, r_count, b_count, errors);

    // one long burst per socket
    axi_write(4'd7, word_address(0, 200), 256, 3'd5, 2'b01);
    axi_write(4'd8, word_address(2, 200), 256, 3'd5, 2'b01);
    wait_idle("long writes", 20000);
    axi_read(4'd7, word_address(0, 200), 256, 3'd5, 2'b01);
    axi_read(4'd8, word_address(2, 200), 256, 3'd5, 2'b01);
    wait_idle("long reads", 20000);

    // atomics, every function and size, local and remote
    for (int socket = 0; socket < 2; socket++) begin
      for (int code = 0; code < 8; code++) begin
        for (int size = 0; size < 4; size++) begin
          int index;
          index = 500 + code * 4 + size;
          axi_atomic(4'(code), word_address(socket, index) + 32'((8 << size) % 32), 3'(size), {2'b10, 1'b0, 3'(code)}, 0);
          axi_atomic(4'(code + 8), word_address(socket, index + 100) + 32'(1 << size), 3'(size), {2'b01, 1'b0, 3'(code)}, 0);
        end
      end
      for (int size = 0; size < 4; size++) begin
        axi_atomic(4'(size), word_address(socket, 700 + size), 3'(size), 6'b110000, 0);
      end
      for (int size = 1; size < 5; size++) begin
        axi_atomic(4'(size), word_address(socket, 710 + size) + 32'(1 << size), 3'(size), 6'b110001, 0);
      end
    end
    wait_idle("atomics", 5000);
    // compare and swap with a matching compare value
    for (int socket = 0; socket < 2; socket++) begin
      for (int size = 1; size < 5; size++) begin
        axi_atomic(4'(size), word_address(socket, 720 + size) + 32'(2 << size) % 32, 3'(size), 6'b110001, 0, 1'b1);
      end
    end
    wait_idle("matching compare", 5000);
    for (int socket = 0; socket < 2; socket++) begin
      for (int size = 1; size < 5; size++) begin
        axi_read(4'd3, word_address(socket, 720 + size), 1, 3'd5, 2'b01);
        axi_read(4'd4, word_address(socket, 710 + size), 1, 3'd5, 2'b01);
      end
    end
    wait_idle("atomic readback", 5000);
    for (int socket = 0; socket < 4; socket++) begin
      for (int n = 0; n < 8; n++) begin
        axi_read(4'(n), word_address(socket, 500 + 4 * n), 1, 3'd5, 2'b01);
        axi_read(4'(n), word_address(socket, 600 + 4 * n), 1, 3'd5, 2'b01);
      end
    end
    wait_idle("atomic results", 5000);
    $display("cycle %0d: atomics done, %0d errors", cycle, errors);

    // error answers: no access, so later reads see the old data
    axi_write(4'd1, 32'h0002_0000 | word_address(0, 40), 2, 3'd5, 2'b01);
    axi_write(4'd2, word_address(0, 41), 3, 3'd5, 2'b00);
    axi_write(4'd3, word_address(1, 42), 4, 3'd5, 2'b10);
    axi_write(4'd4, word_address(0, 43), 1, 3'd6, 2'b01);
    axi_read(4'd5, 32'h8000_0000 | word_address(1, 40), 3, 3'd5, 2'b01);
    axi_read(4'd6, word_address(0, 41), 2, 3'd5, 2'b00);
    axi_read(4'd6, word_address(2, 41), 4, 3'd5, 2'b10);
    axi_read(4'd7, word_address(0, 1023) + 32'd16, 3, 3'd4, 2'b01);
    axi_read(4'd8, word_address(3, 1023), 2, 3'd5, 2'b01);
    axi_atomic(4'd9, word_address(0, 44), 3'd3, 6'b100000, 8'd1);
    axi_atomic(4'd10, word_address(1, 44), 3'd3, 6'b101000, 0);
    axi_atomic(4'd11, word_address(0, 45) + 32'd2, 3'd2, 6'b100000, 0);
    axi_atomic(4'd12, word_address(0, 46), 3'd4, 6'b010000, 0);
    axi_atomic(4'd13, word_address(1, 47), 3'd5, 6'b110001, 0);
    axi_atomic(4'd14, word_address(0, 48), 3'd0, 6'b110001, 0);
    axi_atomic(4'd15, word_address(1, 49) + 32'd2, 3'd3, 6'b110001, 0);
    axi_atomic(4'd0, word_address(0, 50), 3'd2, 6'b110010, 0);
    axi_atomic(4'd1, word_address(0, 51), 3'd2, 6'b111111, 0);
    axi_atomic(4'd2, 32'h0004_0000 | word_address(0, 52), 3'd2, 6'b100000, 0);
    wait_idle("error answers", 5000);
    for (int n = 40; n < 53; n++) begin
      axi_read(4'd3, word_address(0, n), 1, 3'd5, 2'b01);
      axi_read(4'd4, word_address(1, n), 1, 3'd5, 2'b01);
    end
    wait_idle("error readback", 5000);
    $display("cycle %0d: error answers done, %0d errors", cycle, errors);

    // credits withheld by the peer and by the request ports
    peer_hold_credits = 1'b1;
    peer_hold_send = 1'b1;
    lreq_stall = 1'b1;
    random_traffic(30, 1'b1);
    repeat (300) @(posedge clk);
    check(!expectations_empty(), "traffic finished with credits withheld");
    peer_hold_credits = 1'b0;
    peer_hold_send = 1'b0;
    repeat (100) @(posedge clk);
    lreq_stall = 1'b0;
    wait_idle("credits withheld", 20000);
    // response VC credits withheld: the rrsp queue fills and its credits stop
    peer_hold_credits = 1'b1;
    for (int n = 0; n < 40; n++) begin
      inject_add(n);
    end
    repeat (200) @(posedge clk);
    check(rrsp_credits == 0 && int'(dut.u_rrsp_queue.count) == RRSP_DEPTH, "rrsp queue not full with credits withheld");
    peer_hold_credits = 1'b0;
    rrsp_stall = 1'b1;
    for (int n = 40; n < 60; n++) begin
      inject_add(n);
    end
    repeat (100) @(posedge clk);
    rrsp_stall = 1'b0;
    wait_idle("rrsp credits withheld", 5000);
    // reorder buffer full: R not taken, then peer responses held back
    ready_percent = 0;
    for (int n = 0; n < 200; n++) begin
      axi_read(4'(n), word_address(n % 2, 300 + n), 1, 3'd5, 2'b01);
    end
    repeat (400) @(posedge clk);
    check(rob_full_cycles > 0, "reorder buffer never full with R held");
    ready_percent = 100;
    wait_idle("R held", 5000);
    count_before = rob_full_cycles;
    peer_hold_send = 1'b1;
    for (int n = 0; n < 200; n++) begin
      axi_write(4'(n), word_address(1 + n % 3, 300 + n), 1, 3'd5, 2'b01);
    end
    repeat (400) @(posedge clk);
    check(rob_full_cycles > count_before, "reorder buffer never full with responses held");
    peer_hold_send = 1'b0;
    wait_idle("responses held", 5000);
    check_credits("after credit stalls");
    $display("cycle %0d: credit stalls done, %0d errors", cycle, errors);

    // a lone remote atomic: two cycles from lane to response flit, a three-cycle credit loop
    inject_add(990);
    wait_idle("lone remote atomic", 500);
    $display("rrsp credit loop %0d cycles, lane to response flit %0d cycles", rrsp_loop_last, rrsp_flit_delay);
    check(rrsp_loop_last == 3, $sformatf("rrsp credit loop %0d cycles, expected 3", rrsp_loop_last));
    check(rrsp_flit_delay == 2, $sformatf("lane to response flit %0d cycles, expected 2", rrsp_flit_delay));

    // sustained remote atomics: one request flit in and one response flit out per cycle
    for (int n = 0; n < 3000; n++) begin
      inject_add(n % 1024);
    end
    repeat (500) @(posedge clk);
    count_before = tx_flits[VC_RSP];
    start = cycle;
    window = 1000;
    repeat (window) @(posedge clk);
    $display("remote_atomics_per_cycle %0.3f over %0d cycles",
             real'(tx_flits[VC_RSP] - count_before) / real'(window), window);
    check(tx_flits[VC_RSP] - count_before >= window - 2, "remote atomics below one per cycle");
    wait_idle("sustained remote atomics", 10000);

    // sustained local-to-remote writes and reads of single beats
    for (int n = 0; n < 1500; n++) begin
      axi_write(4'(n), word_address(1 + n % 3, n % 1024), 1, 3'd5, 2'b01);
    end
    repeat (300) @(posedge clk);
    count_before = tx_flits[VC_REQ];
    repeat (window) @(posedge clk);
    $display("remote_requests_per_cycle %0.3f (writes) over %0d cycles",
             real'(tx_flits[VC_REQ] - count_before) / real'(window), window);
    check(tx_flits[VC_REQ] - count_before >= window - 2, "remote writes below one flit per cycle");
    wait_idle("sustained remote writes", 10000);
    for (int n = 0; n < 1500; n++) begin
      axi_read(4'(n), word_address(1 + n % 3, n % 1024), 1, 3'd5, 2'b01);
    end
    repeat (300) @(posedge clk);
    count_before = tx_flits[VC_REQ];
    repeat (window) @(posedge clk);
    $display("remote_requests_per_cycle %0.3f (reads) over %0d cycles",
             real'(tx_flits[VC_REQ] - count_before) / real'(window), window);
    check(tx_flits[VC_REQ] - count_before >= window - 2, "remote reads below one flit per cycle");
    wait_idle("sustained remote reads", 10000);
    check_credits("after sustained traffic");

    // reset in mid-traffic, with the peer driving a flit during reset
    random_traffic(40, 1'b1);
    for (int n = 0; n < 100; n++) begin
      inject_add(924 + n);
    end
    repeat (150) @(posedge clk);
    rst_n <= 1'b0;
    peer_misbehave = 1'b1;
    @(posedge clk);
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    for (int id = 0; id < 16; id++) begin
      r_expect[id].delete();
      b_expect[id].delete();
    end
    repeat (6) begin
      @(posedge clk);
      check(!flit_ready && !axi_awready && !axi_wready && !axi_arready, "ready high during reset");
      check(flit_rx_credit == 2'b00 && !flit_tx_valid && !lreq_valid && !rreq_valid, "output active in reset");
    end
    peer_misbehave = 1'b0;
    // Work in flight was dropped; the memories hold what executed before the reset.
    for (int i = 0; i < 1024; i++) begin
      local_mirror[i] = local_memory[i];
      for (int s = 0; s < 4; s++) begin
        remote_mirror[s][i] = remote_memory[s][i];
      end
    end
    previous_addresses.delete();
    count_before = rreq_taken;
    // access in the first cycle after reset
    axi_write(4'd5, word_address(1, 900), 1, 3'd5, 2'b01);
    axi_read(4'd6, word_address(0, 901), 1, 3'd5, 2'b01);
    rst_n <= 1'b1;
    wait_idle("first access after reset", 2000);
    check(rreq_taken == count_before, "flit driven during reset was taken");
    random_traffic(40, 1'b1);
    for (int n = 0; n < 100; n++) begin
      inject_add(924 + n);
    end
    wait_idle("traffic after reset", 20000);
    random_traffic(0, 1'b1);
    wait_idle("reads after reset", 20000);
    check_credits("after mid-traffic reset");
    $display("cycle %0d: reset in mid-traffic done, %0d errors", cycle, errors);

    // AXI requests refused while disabled, W beats of accepted bursts still taken
    w_hold = 1'b1;
    axi_write(4'd3, word_address(0, 800), 16, 3'd5, 2'b01);
    axi_write(4'd4, word_address(1, 820), 8, 3'd5, 2'b01);
    start = cycle;
    while (aw_queue.size() != 0 && cycle - start < 100) begin
      @(posedge clk);
    end
    check(aw_queue.size() == 0, "write addresses not taken before disable");
    cfg_enable <= 1'b0;
    @(posedge clk);
    count_before = w_beats;
    axi_write(4'd5, word_address(0, 840), 2, 3'd5, 2'b01);
    axi_read(4'd6, word_address(0, 800), 16, 3'd5, 2'b01);
    axi_read(4'd7, word_address(2, 820), 1, 3'd5, 2'b01);
    w_hold = 1'b0;
    repeat (300) @(posedge clk);
    check(w_beats - count_before >= 24, $sformatf("%0d W beats taken while disabled, expected 24 or more",
                                                  w_beats - count_before));
    check(b_expect[3].size() == 0 && b_expect[4].size() == 0, "accepted bursts not answered while disabled");
    check(aw_queue.size() == 1 && ar_queue.size() == 2, "requests taken while disabled");
    check(!axi_awready && !axi_arready, "AW or AR ready while disabled");
    // remote requests from the link do not depend on cfg_enable
    for (int n = 0; n < 10; n++) begin
      inject_add(960 + n);
    end
    repeat (100) @(posedge clk);
    check(peer_injects.size() == 0 && inject_expect.size() == 0, "remote requests not served while disabled");
    cfg_enable <= 1'b1;
    wait_idle("enabled again", 2000);
    check_credits("after disable");
    $display("cycle %0d: disable done, %0d errors", cycle, errors);

    // other own sockets: local and remote decode both ways
    for (int own = 1; own < 4; own++) begin
      int local_before;
      int remote_before;
      cfg_socket_id <= 2'(own);
      repeat (4) @(posedge clk);
      local_before = lreq_taken;
      remote_before = tx_flits[VC_REQ];
      for (int socket = 0; socket < 4; socket++) begin
        axi_write(4'(socket), word_address(socket, 850 + own), 1, 3'd5, 2'b01);
      end
      wait_idle("one write per socket", 2000);
      for (int socket = 0; socket < 4; socket++) begin
        axi_read(4'(socket), word_address(socket, 850 + own), 1, 3'd5, 2'b01);
      end
      wait_idle("one read per socket", 2000);
      check(lreq_taken - local_before == 2,
            $sformatf("own socket %0d: %0d local requests, expected 2", own, lreq_taken - local_before));
      check(tx_flits[VC_REQ] - remote_before == 6,
            $sformatf("own socket %0d: %0d request flits, expected 6", own, tx_flits[VC_REQ] - remote_before));
      for (int socket = 0; socket < 4; socket++) begin
        axi_atomic(4'(socket), word_address(socket, 860 + own), 3'd3, 6'b100000, 0);
        axi_atomic(4'(socket + 4), word_address(socket, 870 + own) + 32'd4, 3'd2, 6'b110001, 0);
      end
      wait_idle("atomics per socket", 2000);
      for (int round = 0; round < 2; round++) begin
        random_traffic(24, 1'b1);
        wait_idle("random bursts, other own socket", 20000);
      end
      random_traffic(0, 1'b1);
      for (int n = 0; n < 20; n++) begin
        inject_add(880 + n);
      end
      wait_idle("reads and remote atomics, other own socket", 20000);
      check_credits($sformatf("own socket %0d", own));
    end
    $display("cycle %0d: other own sockets done, %0d errors", cycle, errors);

    $display("%0d R beats, %0d B responses, %0d local and %0d remote bank requests, %0d cycles with the ROB full",
             r_count, b_count, lreq_taken, rreq_taken, rob_full_cycles);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $display("%0d passed, %0d failed", checks - errors, errors);
      $error("link unit testbench failed");
    end
    $finish;
  end

  initial begin
    #4000000;
    $error("timeout");
    $finish;
  end

endmodule

// Uncontended read latency to each bank, measured at the link partition's request and response ports.
module tb_latency;

  localparam int WORDS_PER_BANK = 3;
  localparam int OWN_SOCKET = 1;
  localparam int PEER_SOCKET = 2;
  localparam int IDLE_CYCLES = 12;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int LOCAL = 0;
  localparam int REMOTE = 1;

  localparam real SKEW_NS = 0.1;

  // DUT PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [23:0]  scan_out;

  logic         flit_rx_valid = 1'b0;
  logic         flit_rx_vc = 1'b0;
  logic [39:0]  flit_rx_hdr = '0;
  logic [31:0]  flit_rx_strb = '0;
  logic [255:0] flit_rx_data = '0;
  logic [1:0]   flit_rx_credit;
  logic         flit_tx_valid;
  logic         flit_tx_vc;
  logic [39:0]  flit_tx_hdr;
  logic [31:0]  flit_tx_strb;
  logic [255:0] flit_tx_data;
  logic [1:0]   flit_tx_credit = '0;
  logic         flit_ready;

  logic         axi_awready;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic [3:0]   axi_arid = '0;
  logic [31:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;

  logic [7:0]   csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         reg_phase;

  always #0.4705 clk = !clk;

  // SKEWED CLOCK AND INPUTS
  // The endpoint is clocked SKEW_NS after the bench, and every input the bench
  // drives reaches it 2 * SKEW_NS after the bench's edge. Sampling and driving
  // then fall between the endpoint's edges, so a gate netlist whose clock tree
  // has no delay reads the same as the RTL, whatever order the simulator runs
  // the processes of one time step in.
  wire          dut_clk;
  wire          dut_rst_n;
  wire          dut_reg_rst_n;
  wire          dut_flit_rx_valid;
  wire          dut_flit_rx_vc;
  wire [39:0]   dut_flit_rx_hdr;
  wire [31:0]   dut_flit_rx_strb;
  wire [255:0]  dut_flit_rx_data;
  wire [1:0]    dut_flit_tx_credit;
  wire [3:0]    dut_axi_arid;
  wire [31:0]   dut_axi_araddr;
  wire          dut_axi_arvalid;
  wire [7:0]    dut_csr_awaddr;
  wire          dut_csr_awvalid;
  wire [31:0]   dut_csr_wdata;
  wire          dut_csr_wvalid;

  assign #(SKEW_NS) dut_clk = clk;
  assign #(2 * SKEW_NS) dut_rst_n = rst_n;
  assign #(2 * SKEW_NS) dut_reg_rst_n = reg_rst_n;
  assign #(2 * SKEW_NS) dut_flit_rx_valid = flit_rx_valid;
  assign #(2 * SKEW_NS) dut_flit_rx_vc = flit_rx_vc;
  assign #(2 * SKEW_NS) dut_flit_rx_hdr = flit_rx_hdr;
  assign #(2 * SKEW_NS) dut_flit_rx_strb = flit_rx_strb;
  assign #(2 * SKEW_NS) dut_flit_rx_data = flit_rx_data;
  assign #(2 * SKEW_NS) dut_flit_tx_credit = flit_tx_credit;
  assign #(2 * SKEW_NS) dut_axi_arid = axi_arid;
  assign #(2 * SKEW_NS) dut_axi_araddr = axi_araddr;
  assign #(2 * SKEW_NS) dut_axi_arvalid = axi_arvalid;
  assign #(2 * SKEW_NS) dut_csr_awaddr = csr_awaddr;
  assign #(2 * SKEW_NS) dut_csr_awvalid = csr_awvalid;
  assign #(2 * SKEW_NS) dut_csr_wdata = csr_wdata;
  assign #(2 * SKEW_NS) dut_csr_wvalid = csr_wvalid;

  rme_top dut (
    .clk            (dut_clk),
    .rst_n          (dut_rst_n),
    .reg_rst_n      (dut_reg_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out),
    .flit_rx_valid  (dut_flit_rx_valid),
    .flit_rx_vc     (dut_flit_rx_vc),
    .flit_rx_hdr    (dut_flit_rx_hdr),
    .flit_rx_strb   (dut_flit_rx_strb),
    .flit_rx_data   (dut_flit_rx_data),
    .flit_rx_credit (flit_rx_credit),
    .flit_tx_valid  (flit_tx_valid),
    .flit_tx_vc     (flit_tx_vc),
    .flit_tx_hdr    (flit_tx_hdr),
    .flit_tx_strb   (flit_tx_strb),
    .flit_tx_data   (flit_tx_data),
    .flit_tx_credit (dut_flit_tx_credit),
    .flit_ready     (flit_ready),
    .axi_awid       (4'd0),
    .axi_awaddr     (32'd0),
    .axi_awlen      (8'd0),
    .axi_awsize     (3'd5),
    .axi_awburst    (2'd1),
    .axi_awatop     (6'd0),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_wdata      (256'd0),
    .axi_wstrb      (32'd0),
    .axi_wlast      (1'b0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_arid       (dut_axi_arid),
    .axi_araddr     (dut_axi_araddr),
    .axi_arlen      (8'd0),
    .axi_arsize     (3'd5),
    .axi_arburst    (2'd1),
    .axi_arvalid    (dut_axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .csr_awaddr     (dut_csr_awaddr),
    .csr_awvalid    (dut_csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (dut_csr_wdata),
    .csr_wstrb      (4'hF),
    .csr_wvalid     (dut_csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (1'b1),
    .csr_araddr     (8'd0),
    .csr_arvalid    (1'b0),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (1'b1),
    .reg_phase      (reg_phase)
  );

  // LINK BOUNDARY PROBES
  // The ports of u_link, which are the pins of its instance in a gate
  // netlist of the top, as sampled at each rising edge of the bench.
  wire       lreq_valid = dut.u_link.lreq_valid;
  wire [1:0] lreq_bank = dut.u_link.lreq_bank;
  wire [8:0] lreq_tag = dut.u_link.lreq_tag;
  wire       rreq_valid = dut.u_link.rreq_valid;
  wire [1:0] rreq_bank = dut.u_link.rreq_bank;
  wire [8:0] rreq_tag = dut.u_link.rreq_tag;
  wire       lrsp_valid = dut.u_link.lrsp_valid;
  wire [8:0] lrsp_tag = dut.u_link.lrsp_tag;
  wire [1:0] lrsp_status = dut.u_link.lrsp_status;
  wire       rrsp_valid = dut.u_link.rrsp_valid;
  wire [8:0] rrsp_tag = dut.u_link.rrsp_tag;
  wire [1:0] rrsp_status = dut.u_link.rrsp_status;

  int cycle = 0;
  int errors = 0;
  bit out_of_reset = 1'b0;
  int request_cycle [2];
  int request_bank [2];
  int request_tag [2];
  int response_cycle [2];
  int response_status [2];
  int requests_seen [2];
  int responses_seen [2];

  task automatic complain(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // A netlist that starts in a random state can show valids at the boundary
  // until its reset has acted, so the monitor starts once the endpoint is up.
  always @(posedge clk) begin
    cycle++;
    if (out_of_reset) begin
      if (lreq_valid === 1'b1) begin
        requests_seen[LOCAL]++;
        request_cycle[LOCAL] = cycle;
        request_bank[LOCAL] = lreq_bank;
        request_tag[LOCAL] = lreq_tag;
      end
      if (rreq_valid === 1'b1) begin
        requests_seen[REMOTE]++;
        request_cycle[REMOTE] = cycle;
        request_bank[REMOTE] = rreq_bank;
        request_tag[REMOTE] = rreq_tag;
      end
      if (lrsp_valid === 1'b1) begin
        responses_seen[LOCAL]++;
        response_cycle[LOCAL] = cycle;
        response_status[LOCAL] = lrsp_status;
        if (lrsp_tag !== request_tag[LOCAL][8:0])
          complain($sformatf("local response tag %h, request tag %h", lrsp_tag, request_tag[LOCAL]));
      end
      if (rrsp_valid === 1'b1) begin
        responses_seen[REMOTE]++;
        response_cycle[REMOTE] = cycle;
        response_status[REMOTE] = rrsp_status;
        if (rrsp_tag !== request_tag[REMOTE][8:0])
          complain($sformatf("remote response tag %h, request tag %h", rrsp_tag, request_tag[REMOTE]));
      end
      if (lreq_valid === 1'bx || rreq_valid === 1'bx || lrsp_valid === 1'bx || rrsp_valid === 1'bx)
        complain("unknown valid at the link boundary");
    end
  end

  // LINK CONTROLLER
  // The controller hands out 8 transmit credits per channel once flit_ready
  // is high after reset, and one more for every response flit it takes.
  int rx_credits = 0;
  int tx_credits_given = 0;
  int response_flits = 0;

  always @(posedge clk) begin
    if (rst_n && flit_ready === 1'b1) begin
      rx_credits += flit_rx_credit[0];
      if (tx_credits_given < 8) begin
        flit_tx_credit <= 2'b11;
        tx_credits_given++;
      end else begin
        flit_tx_credit <= 2'b00;
      end
      if (flit_tx_valid === 1'b1 && flit_tx_vc === 1'b1) begin
        response_flits++;
        flit_tx_credit[1] <= 1'b1;
      end
    end
  end

  // CSR WRITE
  // The master changes its outputs only after clk edges at which reg_clk rises.
  task automatic csr_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    do @(posedge clk); while (reg_phase !== 1'b1);
    csr_awaddr <= address;
    csr_wdata <= data;
    csr_awvalid <= 1'b1;
    csr_wvalid <= 1'b1;
    forever begin
      @(posedge clk);
      if (reg_phase === 1'b1) begin
        if (csr_awvalid && csr_awready) begin
          address_done = 1;
          csr_awvalid <= 1'b0;
        end
        if (csr_wvalid && csr_wready) begin
          data_done = 1;
          csr_wvalid <= 1'b0;
        end
        if (csr_bvalid === 1'b1) begin
          if (csr_bresp !== 2'd0)
            complain($sformatf("CSR write to 0x%02h answered %0d", address, csr_bresp));
          break;
        end
      end
      if (++waited > TIMEOUT_CYCLES) begin
        complain($sformatf("CSR write to 0x%02h not answered", address));
        break;
      end
    end
  endtask

  // WORD INDEX OF A BANK
  function automatic int bank_of(int index);
    return (index & 3) ^ ((index >> 2) & 3) ^ ((index >> 4) & 3) ^ ((index >> 6) & 3) ^ ((index >> 8) & 3);
  endfunction

  function automatic int word_in_bank(int bank, int nth);
    int found = 0;
    for (int index = 0; index < 1024; index += 37) begin
      if (bank_of(index) == bank) begin
        if (found == nth)
          return index;
        found++;
      end
    end
    return -1;
  endfunction

  // ONE READ
  task automatic local_read(int index, int id);
    int waited = 0;
    @(posedge clk);
    axi_arid <= id[3:0];
    axi_araddr <= {15'd0, 2'(OWN_SOCKET), 10'(index), 5'd0};
    axi_arvalid <= 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (!(axi_arready === 1'b1) && waited < TIMEOUT_CYCLES);
    axi_arvalid <= 1'b0;
    waited = 0;
    while (!(axi_rvalid === 1'b1) && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES)
      complain($sformatf("no R beat for word 0x%03h", index));
    else if (axi_rresp !== 2'd0 || axi_rid !== id[3:0])
      complain($sformatf("R beat for word 0x%03h: id %0d resp %0d", index, axi_rid, axi_rresp));
  endtask

  task automatic remote_read(int index, int tag);
    int waited = 0;
    int flits_before = response_flits;
    while (rx_credits == 0 && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    rx_credits--;
    flit_rx_valid <= 1'b1;
    flit_rx_vc <= 1'b0;
    flit_rx_hdr <= {6'd0, 7'(tag), 2'(PEER_SOCKET), 2'(OWN_SOCKET), 10'(index), 5'd0, 2'd0, 4'd0, 2'd0};
    @(posedge clk);
    flit_rx_valid <= 1'b0;
    waited = 0;
    while (response_flits == flits_before && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES)
      complain($sformatf("no response flit for word 0x%03h", index));
  endtask

  // MEASUREMENT
  int lowest [2][4];
  int highest [2][4];

  task automatic measure(int lane, int bank, int index, int number);
    int seen_requests = requests_seen[lane];
    int seen_responses = responses_seen[lane];
    int cycles;
    if (lane == LOCAL)
      local_read(index, number % 16);
    else
      remote_read(index, number % 128);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (requests_seen[lane] != seen_requests + 1 || responses_seen[lane] != seen_responses + 1) begin
      complain($sformatf("%s read of word 0x%03h: %0d requests and %0d responses at the link boundary",
                         lane == LOCAL ? "local" : "remote", index, requests_seen[lane] - seen_requests,
                         responses_seen[lane] - seen_responses));
      return;
    end
    if (request_bank[lane] != bank)
      complain($sformatf("word 0x%03h left on bank %0d, expected %0d", index, request_bank[lane], bank));
    if (response_status[lane] != 0)
      complain($sformatf("word 0x%03h answered status %0d", index, response_status[lane]));

    // Cycles are counted in clk edges. The edge that ends the request's
    // cycle is the first, and the edge at which u_link captures the response
    // is the last.
    cycles = response_cycle[lane] - request_cycle[lane] + 1;
    lowest[lane][bank] = (cycles < lowest[lane][bank]) ? cycles : lowest[lane][bank];
    highest[lane][bank] = (cycles > highest[lane][bank]) ? cycles : highest[lane][bank];
  endtask

  initial begin
    int number;

    for (int lane = 0; lane < 2; lane++) begin
      requests_seen[lane] = 0;
      responses_seen[lane] = 0;
      request_tag[lane] = -1;
      for (int bank = 0; bank < 4; bank++) begin
        lowest[lane][bank] = 1 << 30;
        highest[lane][bank] = -1;
      end
    end

    // RESET AND SET-UP
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    for (int waited = 0; !(flit_ready === 1'b1 && csr_awready === 1'b1) && waited < TIMEOUT_CYCLES; waited++)
      @(posedge clk);
    if (flit_ready !== 1'b1 || csr_awready !== 1'b1)
      complain("endpoint did not leave reset");
    out_of_reset = 1'b1;
    csr_write(8'h04, 32'h1 | (OWN_SOCKET << 4));
    repeat (IDLE_CYCLES) @(posedge clk);

    // READS
    number = 1;
    for (int nth = 0; nth < WORDS_PER_BANK; nth++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          measure(lane, bank, word_in_bank(bank, nth), number);
          number++;
        end
      end
    end

    // FIGURES
    // The limit and the comparison between banks are judged by the script
    // that runs this bench.
    for (int bank = 0; bank < 4; bank++)
      for (int lane = 0; lane < 2; lane++)
        $display("LATENCY bank %0d %s: %0d cycles (%0d reads, lowest %0d, highest %0d)", bank,
                 lane == LOCAL ? "local " : "remote", highest[lane][bank], WORDS_PER_BANK,
                 lowest[lane][bank], highest[lane][bank]);
    if (errors == 0) begin
      $display("LATENCY MEASURED");
      $finish;
    end
    $fatal(1, "LATENCY FAIL with %0d errors", errors);
  end

  initial begin
    repeat (50000) @(posedge clk);
    $fatal(1, "LATENCY FAIL: time-out");
  end

endmodule

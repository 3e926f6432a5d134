// Self-checking top-level testbench of the remote-memory endpoint.

// PAIR adds a second endpoint on the link, for the two-endpoint bench rme_tb_pair.
module rme_tb #(parameter bit PAIR = 1'b0);
  import rme_tb_pkg::*;

  // PORTS OF THE DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  bit           core_reset_on = 1'b1;
  bit           reg_reset_on = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic         flit_rx_valid;
  logic         flit_rx_vc;
  logic [39:0]  flit_rx_hdr;
  logic [31:0]  flit_rx_strb;
  logic [255:0] flit_rx_data;
  logic [1:0]   flit_rx_credit;
  logic         flit_tx_valid;
  logic         flit_tx_vc;
  logic [39:0]  flit_tx_hdr;
  logic [31:0]  flit_tx_strb;
  logic [255:0] flit_tx_data;
  logic [1:0]   flit_tx_credit;
  logic         flit_ready;

  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [5:0]   axi_awatop;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [7:0]   csr_awaddr;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [7:0]   csr_araddr;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready;
  logic         reg_phase;

  rme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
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
    .csr_awaddr     (csr_awaddr),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_bresp      (csr_bresp),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_araddr     (csr_araddr),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .reg_phase      (reg_phase)
  );

  // SECOND ENDPOINT
  logic         peer_rst_n = 1'b0;
  logic         peer_reg_rst_n = 1'b0;
  bit           peer_core_reset_on = 1'b1;
  bit           peer_reg_reset_on = 1'b1;
  logic         peer_rx_valid;
  logic         peer_rx_vc;
  logic [39:0]  peer_rx_hdr;
  logic [31:0]  peer_rx_strb;
  logic [255:0] peer_rx_data;
  logic [1:0]   peer_rx_credit;
  logic         peer_tx_valid;
  logic         peer_tx_vc;
  logic [39:0]  peer_tx_hdr;
  logic [31:0]  peer_tx_strb;
  logic [255:0] peer_tx_data;
  logic [1:0]   peer_tx_credit;
  logic         peer_ready;
  logic         peer_reg_phase;
  logic [7:0]   peer_csr_addr = '0;
  logic [31:0]  peer_csr_wdata = '0;
  logic         peer_csr_awvalid = 1'b0;
  logic         peer_csr_wvalid = 1'b0;
  logic         peer_csr_arvalid = 1'b0;
  logic         peer_csr_awready;
  logic         peer_csr_wready;
  logic         peer_csr_arready;
  logic         peer_csr_bvalid;
  logic [1:0]   peer_csr_bresp;
  logic         peer_csr_rvalid;
  logic [31:0]  peer_csr_rdata;
  logic [1:0]   peer_csr_rresp;

  if (PAIR) begin : pair
    logic [3:0]   awid;
    logic [31:0]  awaddr;
    logic [7:0]   awlen;
    logic [2:0]   awsize;
    logic [1:0]   awburst;
    logic [5:0]   awatop;
    logic         awvalid;
    logic         awready;
    logic [255:0] wdata;
    logic [31:0]  wstrb;
    logic         wlast;
    logic         wvalid;
    logic         wready;
    logic [3:0]   bid;
    logic [1:0]   bresp;
    logic         bvalid;
    logic         bready;
    logic [3:0]   arid;
    logic [31:0]  araddr;
    logic [7:0]   arlen;
    logic [2:0]   arsize;
    logic [1:0]   arburst;
    logic         arvalid;
    logic         arready;
    logic [3:0]   rid;
    logic [255:0] rdata;
    logic [1:0]   rresp;
    logic         rlast;
    logic         rvalid;
    logic         rready;
    logic [23:0]  scan_out_unused;

    rme_top peer (
      .clk            (clk),
      .rst_n          (peer_rst_n),
      .reg_rst_n      (peer_reg_rst_n),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (24'd0),
      .scan_out       (scan_out_unused),
      .flit_rx_valid  (peer_rx_valid),
      .flit_rx_vc     (peer_rx_vc),
      .flit_rx_hdr    (peer_rx_hdr),
      .flit_rx_strb   (peer_rx_strb),
      .flit_rx_data   (peer_rx_data),
      .flit_rx_credit (peer_rx_credit),
      .flit_tx_valid  (peer_tx_valid),
      .flit_tx_vc     (peer_tx_vc),
      .flit_tx_hdr    (peer_tx_hdr),
      .flit_tx_strb   (peer_tx_strb),
      .flit_tx_data   (peer_tx_data),
      .flit_tx_credit (peer_tx_credit),
      .flit_ready     (peer_ready),
      .axi_awid       (awid),
      .axi_awaddr     (awaddr),
      .axi_awlen      (awlen),
      .axi_awsize     (awsize),
      .axi_awburst    (awburst),
      .axi_awatop     (awatop),
      .axi_awvalid    (awvalid),
      .axi_awready    (awready),
      .axi_wdata      (wdata),
      .axi_wstrb      (wstrb),
      .axi_wlast      (wlast),
      .axi_wvalid     (wvalid),
      .axi_wready     (wready),
      .axi_bid        (bid),
      .axi_bresp      (bresp),
      .axi_bvalid     (bvalid),
      .axi_bready     (bready),
      .axi_arid       (arid),
      .axi_araddr     (araddr),
      .axi_arlen      (arlen),
      .axi_arsize     (arsize),
      .axi_arburst    (arburst),
      .axi_arvalid    (arvalid),
      .axi_arready    (arready),
      .axi_rid        (rid),
      .axi_rdata      (rdata),
      .axi_rresp      (rresp),
      .axi_rlast      (rlast),
      .axi_rvalid     (rvalid),
      .axi_rready     (rready),
      .csr_awaddr     (peer_csr_addr),
      .csr_awvalid    (peer_csr_awvalid),
      .csr_awready    (peer_csr_awready),
      .csr_wdata      (peer_csr_wdata),
      .csr_wstrb      (4'hF),
      .csr_wvalid     (peer_csr_wvalid),
      .csr_wready     (peer_csr_wready),
      .csr_bresp      (peer_csr_bresp),
      .csr_bvalid     (peer_csr_bvalid),
      .csr_bready     (1'b1),
      .csr_araddr     (peer_csr_addr),
      .csr_arvalid    (peer_csr_arvalid),
      .csr_arready    (peer_csr_arready),
      .csr_rdata      (peer_csr_rdata),
      .csr_rresp      (peer_csr_rresp),
      .csr_rvalid     (peer_csr_rvalid),
      .csr_rready     (1'b1),
      .reg_phase      (peer_reg_phase)
    );

    rme_tb_axi_peer peer_master (
      .clk         (clk),
      .rst_n       (peer_rst_n),
      .axi_awid    (awid),
      .axi_awaddr  (awaddr),
      .axi_awlen   (awlen),
      .axi_awsize  (awsize),
      .axi_awburst (awburst),
      .axi_awatop  (awatop),
      .axi_awvalid (awvalid),
      .axi_awready (awready),
      .axi_wdata   (wdata),
      .axi_wstrb   (wstrb),
      .axi_wlast   (wlast),
      .axi_wvalid  (wvalid),
      .axi_wready  (wready),
      .axi_bid     (bid),
      .axi_bresp   (bresp),
      .axi_bvalid  (bvalid),
      .axi_bready  (bready),
      .axi_arid    (arid),
      .axi_araddr  (araddr),
      .axi_arlen   (arlen),
      .axi_arsize  (arsize),
      .axi_arburst (arburst),
      .axi_arvalid (arvalid),
      .axi_arready (arready),
      .axi_rid     (rid),
      .axi_rdata   (rdata),
      .axi_rresp   (rresp),
      .axi_rlast   (rlast),
      .axi_rvalid  (rvalid),
      .axi_rready  (rready)
    );
  end else begin : single
    assign peer_rx_credit = '0;
    assign peer_tx_valid = 1'b0;
    assign peer_tx_vc = 1'b0;
    assign peer_tx_hdr = '0;
    assign peer_tx_strb = '0;
    assign peer_tx_data = '0;
    assign peer_ready = 1'b0;
    assign peer_reg_phase = 1'b0;
    assign peer_csr_awready = 1'b0;
    assign peer_csr_wready = 1'b0;
    assign peer_csr_arready = 1'b0;
    assign peer_csr_bvalid = 1'b0;
    assign peer_csr_bresp = '0;
    assign peer_csr_rvalid = 1'b0;
    assign peer_csr_rdata = '0;
    assign peer_csr_rresp = '0;
  end

  // BUS MODELS
  rme_tb_link link_model (
    .clk            (clk),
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
    .peer_rx_valid  (peer_rx_valid),
    .peer_rx_vc     (peer_rx_vc),
    .peer_rx_hdr    (peer_rx_hdr),
    .peer_rx_strb   (peer_rx_strb),
    .peer_rx_data   (peer_rx_data),
    .peer_rx_credit (peer_rx_credit),
    .peer_tx_valid  (peer_tx_valid),
    .peer_tx_vc     (peer_tx_vc),
    .peer_tx_hdr    (peer_tx_hdr),
    .peer_tx_strb   (peer_tx_strb),
    .peer_tx_data   (peer_tx_data),
    .peer_tx_credit (peer_tx_credit),
    .peer_ready     (peer_ready)
  );

  rme_tb_axi axi_master (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awatop  (axi_awatop),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  rme_tb_csr csr_master (
    .clk         (clk),
    .reg_rst_n   (reg_rst_n),
    .reg_phase   (reg_phase),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready)
  );

  // CLOCK
  real period_ns = 0.941;
  real high_ns = 0.470;
  real low_ns = 0.471;
  string test = "random";
  int seed = 1;
  int watchdog_cycles = 60000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Reset pins change only at clock edges, one cycle after a test asks for it. A core reset counts as
  // joint when the register reset is asserted with it in some cycle, at the pins as after the
  // synchronizers, which delay both alike.
  always @(posedge clk) begin
    rst_n <= !core_reset_on;
    reg_rst_n <= !reg_reset_on;
    peer_rst_n <= !peer_core_reset_on;
    peer_reg_rst_n <= !peer_reg_reset_on;
    if (!rst_n && !reg_rst_n)
      joint_reset[0] = 1;
    if (!peer_rst_n && !peer_reg_rst_n)
      joint_reset[1] = 1;
  end

  // VERDICT
  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
      $fatal(1, "bench failed");
    end
  endtask

  // PORT CHECKS
  int turn_start = 0;
  int joint_cycle = -100;                  // last cycle with both reset pins low
  int core_low = 0;
  int reg_low = 0;
  int armed_cycles = 0;
  bit phase_before = 1'b0;
  bit core_pin_before = 1'b0;
  bit reg_pin_before = 1'b0;
  int core_edge_cycle = -1;                // last change of rst_n
  int flit_ready_cycle = -1;               // first cycle after it with flit_ready at the new level
  int reg_rise_cycle = -1;                 // last rise of reg_rst_n
  bit reg_rise_phase = 1'b0;
  int csr_ready_cycle = -1;                // first rise of the CSR port's readies after it
  int csr_ready_edges = 0;                 // reg_clk edges from the pin's rise to that one
  bit csr_ready_before = 1'b0;

  always @(posedge clk) begin
    now++;
    core_low = rst_n ? 0 : core_low + 1;
    reg_low = reg_rst_n ? 0 : reg_low + 1;
    if (!rst_n && !reg_rst_n)
      joint_cycle = now;

    // reset edges at the pins and their arrival at the ports
    if (rst_n !== core_pin_before) begin
      core_edge_cycle = now;
      flit_ready_cycle = -1;
    end
    if (core_edge_cycle >= 0 && flit_ready_cycle < 0 && flit_ready === rst_n)
      flit_ready_cycle = now;
    core_pin_before = rst_n;
    if (reg_rst_n && !reg_pin_before) begin
      reg_rise_cycle = now;
      reg_rise_phase = reg_phase;
      csr_ready_cycle = -1;
      csr_ready_edges = 0;
    end
    if (reg_rise_cycle >= 0 && csr_ready_cycle < 0 && reg_rst_n) begin
      if (csr_awready === 1'b1 && csr_arready === 1'b1 && !csr_ready_before)
        csr_ready_cycle = now;
      else if (reg_phase)
        csr_ready_edges++;
    end
    reg_pin_before = reg_rst_n;
    csr_ready_before = csr_awready === 1'b1 && csr_arready === 1'b1;
    if (bench_armed) begin
      armed_cycles++;
      if ($isunknown({flit_ready, flit_rx_credit, flit_tx_valid, axi_awready, axi_wready, axi_bvalid, axi_arready,
                      axi_rvalid, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, reg_phase, scan_out}))
        fail("a control output is unknown");
      if (flit_tx_valid === 1'b1 && $isunknown({flit_tx_vc, flit_tx_hdr}))
        fail("flit header is unknown");
      if (axi_bvalid === 1'b1 && $isunknown({axi_bid, axi_bresp}))
        fail("B id or resp is unknown");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rid, axi_rresp, axi_rlast}))
        fail("R id, resp or last is unknown");
      if ((csr_bvalid === 1'b1 && $isunknown(csr_bresp)) || (csr_rvalid === 1'b1 && $isunknown(csr_rresp)))
        fail("CSR resp is unknown");
      if (pair_mode && $isunknown({peer_ready, peer_rx_credit, peer_tx_valid, peer_reg_phase}))
        fail("a control output of the second endpoint is unknown");

      if (core_low > CORE_RESET_REACH) begin
        if (flit_ready)
          fail("flit_ready is high during core reset");
        if (axi_awready || axi_wready || axi_arready)
          fail("an AXI ready is high during core reset");
        if (axi_bvalid || axi_rvalid)
          fail("an AXI response is valid during core reset");
      end
      if (reg_low > REG_RESET_REACH && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
        fail("a CSR ready or valid is high during register reset");

      // reg_clk runs at the clk rate while both resets are asserted
      if (armed_cycles > 8 && reg_phase == phase_before && now - joint_cycle > 8)
        fail("reg_phase did not alternate");
      phase_before = reg_phase;
    end
    if (error_count >= 10 || now - turn_start > watchdog_cycles) begin
      if (now - turn_start > watchdog_cycles)
        fail($sformatf("watchdog: test %s ran past %0d cycles", test, watchdog_cycles));
      finish_bench();
    end
  end

  // COMMON TASKS
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic csr_access(bit write, logic [7:0] addr, logic [31:0] data, output csr_result_t result);
    int waited;
    csr_queue.push_back('{write: write, addr: addr, data: data});
    waited = 0;
    while (csr_results.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (csr_results.size() == 0) begin
      fail($sformatf("CSR access to 0x%02h did not complete", addr));
      result = '0;
      result.aborted = 1'b1;
    end else
      result = csr_results.pop_front();
  endtask

  task automatic csr_write(logic [7:0] addr, logic [31:0] data, logic [1:0] expected = RESP_OKAY);
    csr_result_t result;
    csr_access(1'b1, addr, data, result);
    if (!result.aborted && result.resp != expected)
      fail($sformatf("CSR write 0x%02h: resp %0d, expected %0d", addr, result.resp, expected));
  endtask

  task automatic csr_read(logic [7:0] addr, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    csr_result_t result;
    csr_access(1'b0, addr, 32'd0, result);
    data = result.data;
    if (!result.aborted && result.resp != expected)
      fail($sformatf("CSR read 0x%02h: resp %0d, expected %0d", addr, result.resp, expected));
  endtask

  task automatic csr_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    csr_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("CSR 0x%02h reads %h, expected %h under mask %h", addr, value, expected, mask));
  endtask

  function automatic logic [31:0] ctrl_value(bit enable);
    return {26'd0, own_socket, 3'd0, enable};
  endfunction

  task automatic drain(string where, int limit = 4000);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_idle()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (remote %0d queued, %0d open; AXI %0d and %0d open; %0d flits in the link)",
                     where, limit, remote_queue.size(), remote_expect.size(), axi_pending(), peer_pending(), link_pending));
      report_open();
      return;
    end
    tick(12);
    if (flit_ready && (rx_credit_count[0] != RX_DEPTH || rx_credit_count[1] != RX_DEPTH))
      fail($sformatf("%s: at idle the bench holds %0d and %0d receive credits, expected %0d", where,
                     rx_credit_count[0], rx_credit_count[1], RX_DEPTH));
    if (pair_mode && peer_ready && (peer_rx_credit_count[0] != RX_DEPTH || peer_rx_credit_count[1] != RX_DEPTH))
      fail($sformatf("%s: at idle the bench holds %0d and %0d receive credits of the second endpoint, expected %0d", where,
                     peer_rx_credit_count[0], peer_rx_credit_count[1], RX_DEPTH));
  endtask

  function automatic void report_open();
    int shown;
    shown = 0;
    foreach (remote_expect[tag])
      if (shown < 6) begin
        $display("  open: remote tag %0d.%0d word %0d (bank %0d) %s, sent in cycle %0d, stale %0d, lost in a reset %0d",
                 tag / 128, tag % 128, remote_expect[tag].key % WORDS, bank_of(remote_expect[tag].key % WORDS),
                 remote_expect[tag].writes ? "writes" : "reads", remote_expect[tag].sent, remote_expect[tag].stale,
                 remote_expect[tag].lost);
        shown++;
      end
    for (int id = 0; id < 16; id++)
      if (b_expect[id].size() + r_expect[id].size() > 0)
        $display("  open: AXI ID %0d, %0d B and %0d R", id, b_expect[id].size(), r_expect[id].size());
  endfunction

  task automatic wait_link_up(string where);
    int waited;
    waited = 0;
    while (!(flit_ready && rx_credit_count[0] == RX_DEPTH && rx_credit_count[1] == RX_DEPTH) && waited < 80) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 80)
      fail($sformatf("%s: the link did not come up with %0d credits per VC", where, RX_DEPTH));
  endtask

  // Once both resets have passed their synchronizers, reg_clk runs at the clk rate, so reg_phase stays 1
  // for the rest of a joint reset.
  task automatic joint_reset_phase(string where);
    int low;
    tick(8);
    low = 0;
    repeat (8) begin
      @(posedge clk);
      if (reg_phase !== 1'b1)
        low++;
    end
    if (low > 0)
      fail($sformatf("%s: reg_phase was not 1 in %0d of the last 8 cycles of a joint reset", where, low));
  endtask

  // A later test of the same run powers up again, with the checks off during the joint reset.
  task automatic power_up(logic [1:0] socket);
    bench_armed = 0;
    armed_cycles = 0;
    own_socket = socket;
    pair_mode = 0;
    random_seed(seed);
    model_clear();
    model_seed_peers();
    hold_tx_credit[0] = 0;
    hold_tx_credit[1] = 0;
    local_requests = 0;
    remote_requests = 0;
    atomic_requests = 0;
    core_reset_on = 1;
    reg_reset_on = 1;
    joint_reset_phase("power-up");
    core_reset_on = 0;
    reg_reset_on = 0;
    bench_armed = 1;
    wait_link_up("power-up");
    if (handshake_on[0] || notices_seen[0] != 0)
      fail("power-up: the endpoint started a reset handshake after a reset of both domains");
    csr_check(CSR_ID, ID_VALUE);
    csr_write(CSR_CTRL, ctrl_value(1));
    csr_check(CSR_CTRL, ctrl_value(1));
    csr_check(CSR_STATUS, 32'd3, 32'd3);
    tick(4);
  endtask

  task automatic keep_fed(int limit = 48);
    while (remote_queue.size() > limit)
      @(posedge clk);
  endtask

  // full-word remote writes of random data
  task automatic fill_words(int first, int count);
    for (int i = 0; i < count; i++) begin
      remote_write((first + i) % WORDS, random_data(STREAM_DATA), '1);
      keep_fed(256);
    end
  endtask

  task automatic read_back(int first, int count);
    for (int i = 0; i < count; i++) begin
      remote_read((first + i) % WORDS);
      keep_fed(256);
    end
    drain("read-back");
  endtask

  function automatic logic [255:0] copy_bytes(logic [255:0] bus, logic [255:0] source, int first, int count);
    for (int b = first; b < first + count && b < 32; b++)
      bus[8*b +: 8] = source[8*b +: 8];
    return bus;
  endfunction

  // random valid atomic; a CAS compares equal half of the time
  task automatic random_atomic_operands(int key, output logic [3:0] op, output logic [1:0] size,
                                        output logic [4:0] offset, output logic [255:0] bus);
    op = 4'(random_below(STREAM_TEST, 10));
    size = 2'(random_below(STREAM_TEST, 4));
    offset = 5'((random_below(STREAM_TEST, 32) >> size) << size);
    bus = random_data(STREAM_TEST);
    if (op == OP_CAS && random_below(STREAM_TEST, 2) == 1)
      bus = copy_bytes(bus, model_word[key], int'(offset), 1 << size);
  endtask

  task automatic remote_random_atomic(int word, int gap = 0, bit measured = 0);
    logic [3:0] op;
    logic [1:0] size;
    logic [4:0] offset;
    logic [255:0] bus;
    random_atomic_operands(key_of(own_socket, word), op, size, offset, bus);
    remote_atomic(op, size, offset, word, bus, gap, measured);
  endtask

  function automatic logic [31:0] lane_strobes(logic [3:0] lanes);
    logic [31:0] strobes;
    for (int l = 0; l < 4; l++)
      strobes[8*l +: 8] = {8{lanes[l]}};
    return strobes;
  endfunction

  // one random remote request to a word of the window, if the word is free of other streams
  task automatic remote_random_op(int first, int count);
    int word;
    int kind;
    word = (first + random_below(STREAM_TEST, count)) % WORDS;
    kind = random_below(STREAM_TEST, 20);
    if (!word_free(key_of(own_socket, word), CHANNEL_REMOTE, kind >= 6))
      return;
    if (kind < 6)
      remote_read(word);
    else if (kind < 9)
      remote_write(word, random_data(STREAM_TEST), '1);
    else if (kind < 11)
      remote_write(word, random_data(STREAM_TEST), lane_strobes(4'(random_below(STREAM_TEST, 16))));
    else if (kind < 13)
      remote_write(word, random_data(STREAM_TEST), random_word(STREAM_TEST));
    else
      remote_random_atomic(word);
  endtask

  // one random AXI transaction to the window, on the own slice or another socket's, or on the given one
  task automatic axi_random_op(int first, int count, bit other_sockets, int target = -1);
    int socket;
    int word;
    int kind;
    logic [2:0] size;
    logic [7:0] len;
    logic [31:0] addr;
    logic [31:0] last_addr;
    logic [3:0] id;
    bit free;

    socket = int'(own_socket);
    if (other_sockets && random_below(STREAM_TEST, 10) < 3)
      socket = (socket + 1 + random_below(STREAM_TEST, 3)) % SOCKETS;
    if (target >= 0)
      socket = target;
    word = first + random_below(STREAM_TEST, count);
    kind = random_below(STREAM_TEST, 10);

    if (kind >= 8) begin
      logic [3:0] op;
      logic [1:0] operand_size;
      logic [4:0] offset;
      logic [255:0] bus;
      logic [5:0] awatop;
      int key;
      id = 4'(12 + random_below(STREAM_TEST, 4));
      key = key_of(socket, word);
      if (axi_outstanding(id) != 0 || !word_free(key, CHANNEL_AXI_WRITE, 1))
        return;
      random_atomic_operands(key, op, operand_size, offset, bus);
      if (op == OP_SWAP)
        awatop = AWATOP_SWAP;
      else if (op == OP_CAS)
        awatop = AWATOP_COMPARE;
      else
        awatop = {(random_below(STREAM_TEST, 2) == 1) ? 2'b10 : 2'b01, 1'b0, op[2:0]};
      axi_atomic(id, awatop, address_of(socket, word, int'(offset)), (op == OP_CAS) ? 3'(operand_size) + 3'd1 : 3'(operand_size),
                 bus, operand_strobes(op, operand_size, offset));
      return;
    end

    // burst within the window and one 4 KB page
    id = 4'(random_below(STREAM_TEST, 12));
    size = 3'(random_below(STREAM_TEST, 6));
    len = 8'(random_below(STREAM_TEST, (size == 3'd5) ? 4 : 8));
    addr = address_of(socket, word, random_below(STREAM_TEST, 32));
    last_addr = beat_address(addr, size, int'(len));
    if (int'(last_addr[14:5]) >= first + count || last_addr[31:12] != addr[31:12]) begin
      len = 8'd0;
      last_addr = addr;
    end
    free = 1;
    for (int n = 0; n <= int'(len); n++)
      if (!word_free(int'(beat_address(addr, size, n) >> 5), (kind < 5) ? CHANNEL_AXI_READ : CHANNEL_AXI_WRITE, kind >= 5))
        free = 0;
    if (!free)
      return;
    if (kind < 5)
      axi_read(id, addr, len, size, BURST_INCR);
    else begin
      for (int n = 0; n <= int'(len); n++) begin
        logic [31:0] lanes;
        lanes = beat_lanes(beat_address(addr, size, n), size);
        stage_beat(random_data(STREAM_TEST), (random_below(STREAM_TEST, 2) == 1) ? lanes : (lanes & random_word(STREAM_TEST)));
      end
      axi_write(id, addr, len, size, BURST_INCR);
    end
  endtask

  // BACKGROUND TRAFFIC
  bit remote_traffic_on = 0;
  bit axi_traffic_on = 0;

  task automatic remote_traffic(int first, int count, int percent);
    while (remote_traffic_on) begin
      if (remote_queue.size() < 16 && random_below(STREAM_TEST, 100) < percent)
        remote_random_op(first, count);
      @(posedge clk);
    end
  endtask

  task automatic axi_traffic(int first, int count, bit other_sockets, int percent, int target = -1);
    while (axi_traffic_on) begin
      if (axi_pending() < 24 && random_below(STREAM_TEST, 100) < percent)
        axi_random_op(first, count, other_sockets, (target >= 0 && random_below(STREAM_TEST, 2) == 0) ? target : -1);
      @(posedge clk);
    end
  endtask

  task automatic stop_traffic();
    remote_traffic_on = 0;
    axi_traffic_on = 0;
    tick(2);
  endtask

  // ATOMIC STREAMS
  task automatic atomic_stream(string name, int stride, int count, output real rate);
    int words [$];
    int order [WORDS];

    if (stride > 0)
      for (int k = 0; k < count; k++)
        words.push_back((k * stride) % WORDS + (k * stride) / WORDS);
    else begin
      for (int w = 0; w < WORDS; w++)
        order[w] = w;
      for (int w = WORDS - 1; w > 0; w--) begin
        int other;
        int swap;
        other = random_below(STREAM_TEST, w + 1);
        swap = order[w];
        order[w] = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < count; k++)
        words.push_back(order[k]);
    end

    measure_start();
    foreach (words[k])
      remote_random_atomic(words[k], 0, 1);
    drain(name);
    rate = (measure_count > 1) ? real'(measure_count - 1) / real'(measure_last - measure_first) : 0.0;
    if (measure_count != count)
      fail($sformatf("%s: %0d of %0d atomics answered", name, measure_count, count));
    $display("remote atomics, %s: %0d atomics, %.3f per cycle", name, count, rate);
  endtask

  // WORKLOAD
  task automatic run_workload();
    real rate;
    real lowest;
    power_up(2'd1);
    fill_words(0, WORDS);
    drain("fill");
    lowest = 1.0e9;
    atomic_stream("stride 1", 1, 512, rate);
    lowest = (rate < lowest) ? rate : lowest;
    atomic_stream("stride 2", 2, 512, rate);
    lowest = (rate < lowest) ? rate : lowest;
    atomic_stream("stride 4", 4, 512, rate);
    lowest = (rate < lowest) ? rate : lowest;
    atomic_stream("stride 16", 16, 512, rate);
    lowest = (rate < lowest) ? rate : lowest;
    atomic_stream("stride 128", 128, 512, rate);
    lowest = (rate < lowest) ? rate : lowest;
    atomic_stream("random", 0, 512, rate);
    lowest = (rate < lowest) ? rate : lowest;
    $display("FIGURE remote_atomics_per_cycle %.3f", lowest);
  endtask

  // CHAIN TO ONE WORD
  task automatic run_chain();
    real interval;
    int word;
    int count;
    power_up(2'd2);
    word = 77;
    count = 128;
    remote_write(word, random_data(STREAM_DATA), '1);
    drain("chain set-up");
    measure_start();
    for (int i = 0; i < count; i++)
      remote_random_atomic(word, 0, 1);
    drain("chain");
    if (measure_count != count)
      fail($sformatf("chain: %0d of %0d atomics answered", measure_count, count));
    interval = (measure_count > 1) ? real'(measure_last - measure_first) / real'(measure_count - 1) : 0.0;
    $display("chain of %0d atomics to word %0d: one response every %.3f cycles", count, word, interval);
    read_back(word, 1);
    $display("FIGURE chain_cycles_per_atomic %.3f", interval);
  endtask

  // UNCONTENDED READ LATENCY
  task automatic run_latency();
    int lowest [2][4];
    int highest [2][4];
    int spread [2];
    int word;
    power_up(2'd3);
    for (int bank = 0; bank < 4; bank++)
      for (int row = 0; row < 4; row++)
        remote_write(word_at(row * 37 + 5, bank), random_data(STREAM_DATA), '1);
    drain("latency set-up");

    for (int bank = 0; bank < 4; bank++) begin
      lowest[0][bank] = 1000;
      lowest[1][bank] = 1000;
      highest[0][bank] = 0;
      highest[1][bank] = 0;
      for (int row = 0; row < 4; row++) begin
        word = word_at(row * 37 + 5, bank);
        remote_read(word);
        drain("latency remote");
        lowest[0][bank] = (last_latency < lowest[0][bank]) ? last_latency : lowest[0][bank];
        highest[0][bank] = (last_latency > highest[0][bank]) ? last_latency : highest[0][bank];
        tick(4);
        axi_read(4'd1, address_of(int'(own_socket), word, 0), 8'd0, 3'd5, BURST_INCR);
        drain("latency local");
        lowest[1][bank] = (axi_read_latency < lowest[1][bank]) ? axi_read_latency : lowest[1][bank];
        highest[1][bank] = (axi_read_latency > highest[1][bank]) ? axi_read_latency : highest[1][bank];
        tick(4);
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      int low;
      int high;
      low = 1000;
      high = 0;
      for (int bank = 0; bank < 4; bank++) begin
        $display("read latency %s bank %0d: %0d to %0d cycles", lane ? "AXI   " : "remote", bank,
                 lowest[lane][bank], highest[lane][bank]);
        low = (lowest[lane][bank] < low) ? lowest[lane][bank] : low;
        high = (highest[lane][bank] > high) ? highest[lane][bank] : high;
      end
      spread[lane] = high - low;
    end
    $display("read latency spread: remote %0d, AXI %0d cycles (flit or AR handshake to response at the ports)",
             spread[0], spread[1]);
    $display("FIGURE read_latency_spread_cycles %0d", (spread[0] > spread[1]) ? spread[0] : spread[1]);
  endtask

  // ENDPOINT CREDITS AFTER A RESET
  // With our returns withheld, the endpoint must send exactly TX_DEPTH flits on each VC. Flits wait
  // when the hold ends, so the first credit returned must carry one two cycles after its pulse.
  task automatic release_credits(int vc);
    release_pulse[vc] = -1;
    release_flit[vc] = -1;
    release_watch[vc] = 1;
    hold_tx_credit[vc] = 0;
    tick(8);
    if (release_pulse[vc] < 0 || release_flit[vc] - release_pulse[vc] != 2)
      fail($sformatf("VC %0d: the first credit after a hold (cycle %0d) carried a flit in cycle %0d, expected two cycles later",
                     vc, release_pulse[vc], release_flit[vc]));
    release_watch[vc] = 0;
  endtask

  task automatic exact_transmit_credits(int first);
    int previous;
    int sent;
    drain("previous credit count");
    hold_tx_credit[1] = 1;
    previous = rsp_flits_seen;
    for (int i = 0; i < TX_DEPTH + 4; i++)
      remote_read(first + i);
    tick(80);
    sent = rsp_flits_seen - previous;
    if (sent != TX_DEPTH)
      fail($sformatf("with response credits withheld the endpoint sent %0d responses, expected %0d", sent, TX_DEPTH));
    release_credits(1);
    drain("response credits");

    hold_tx_credit[0] = 1;
    previous = dut_requests;
    for (int i = 0; i < TX_DEPTH + 4; i++)
      axi_read(4'd2, address_of((int'(own_socket) + 1) % SOCKETS, first + i, 0), 8'd0, 3'd5, BURST_INCR);
    tick(80);
    sent = dut_requests - previous;
    if (sent != TX_DEPTH)
      fail($sformatf("with request credits withheld the endpoint sent %0d requests, expected %0d", sent, TX_DEPTH));
    release_credits(0);
    drain("request credits");
  endtask

  // CORE RESET ALONE
  task automatic core_reset_in_traffic(int cycles, int known_word);
    int release_cycle;
    int downs;
    int notices;
    downs = link_downs;
    notices = notices_seen[0];
    core_reset_on = 1;
    if (cycles > CORE_RESET_REACH + 2) begin
      tick(CORE_RESET_REACH + 2);
      csr_check(CSR_STATUS, 32'd0, 32'd3);
      csr_check(CSR_LOCAL_REQS, 32'd0);
      csr_check(CSR_REMOTE_REQS, 32'd0);
    end
    while (core_low < cycles)
      @(posedge clk);

    // The AXI read waits for the pin to rise, the flit for the link to come back.
    axi_first_accept_cycle = -1;
    first_request_cycle = -1;
    first_credit_cycle = -1;
    ready_rise_cycle = -1;
    axi_read(4'd3, address_of(int'(own_socket), known_word, 0), 8'd0, 3'd5, BURST_INCR);
    core_reset_on = 0;
    release_cycle = now;
    while (link_downs == downs && now < release_cycle + 20)
      @(posedge clk);
    if (link_downs == downs)
      fail("flit_ready did not fall during the core reset");

    // The first flit after the reset carries the new epoch, which no socket has learned yet, so that the
    // endpoint must serve it. The traffic behind it carries the old epoch until the NOTICEs arrive.
    remote_read(known_word + 1, 0, 0, epoch_after(endpoint_epoch[0], 1), 0, 1);
    while ((axi_first_accept_cycle < 0 || first_request_cycle < 0) && now < release_cycle + 60)
      @(posedge clk);
    tick(2);
    $display("core reset of %0d cycles: AXI request taken %0d cycles after release, flit_ready rose after %0d,",
             cycles, axi_first_accept_cycle - axi_release_cycle + 1, ready_rise_cycle - release_cycle);
    $display("  first credit %0d cycles after flit_ready, first flit %0d cycles after the first credit",
             first_credit_cycle - ready_rise_cycle, first_request_cycle - first_credit_cycle);
    if (axi_first_accept_cycle < 0 || axi_first_accept_cycle - axi_release_cycle + 1 > 8)
      fail("the AXI request waiting at reset release was not taken within 8 cycles");
    if (first_credit_cycle < 0 || first_credit_cycle - ready_rise_cycle > 1)
      fail("the endpoint did not return a credit in the cycle after flit_ready rose");
    if (first_request_cycle < 0 || first_request_cycle - first_credit_cycle != 1)
      fail("the first flit after reset was not sent in the cycle after the first credit");
    wait_handshake("core reset");
    if (notices_seen[0] - notices != 3)
      fail($sformatf("core reset: the endpoint sent %0d NOTICEs, expected 3", notices_seen[0] - notices));
  endtask

  // LINK HANDSHAKE
  function automatic int other_socket(int step);
    return (int'(own_socket) + step) % SOCKETS;
  endfunction

  task automatic wait_handshake(string where, int port = 0, int limit = 300);
    int waited;
    waited = 0;
    while ((handshake_on[port] || !((port == 0) ? flit_ready : peer_ready)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (handshake_on[port])
      fail($sformatf("%s: the handshake of endpoint %0d did not end in %0d cycles", where, port, limit));
  endtask

  task automatic wait_sockets(string where);
    int waited;
    waited = 0;
    while ((socket_waiting[other_socket(1)][0] || socket_waiting[other_socket(2)][0] || socket_waiting[other_socket(3)][0])
           && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    for (int step = 1; step < SOCKETS; step++)
      if (socket_waiting[other_socket(step)][0])
        fail($sformatf("%s: socket %0d still waits for the endpoint", where, other_socket(step)));
  endtask

  task automatic wait_notices(string where, int count, int port = 0);
    int waited;
    waited = 0;
    while (notices_seen[port] < count && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (notices_seen[port] < count)
      fail($sformatf("%s: %0d NOTICEs seen, expected %0d", where, notices_seen[port], count));
  endtask

  // a core reset of the endpoint alone, until flit_ready has fallen
  task automatic core_pulse(int cycles);
    int downs;
    int waited;
    downs = link_downs;
    core_reset_on = 1;
    tick(cycles);
    core_reset_on = 0;
    waited = 0;
    while (link_downs == downs && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    if (link_downs == downs)
      fail("flit_ready did not fall during the core reset");
  endtask

  task automatic wait_axi(string where, int limit = 400);
    int waited;
    waited = 0;
    while (axi_pending() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (axi_pending() != 0)
      fail($sformatf("%s: AXI transaction open after %0d cycles", where, limit));
  endtask

  // Requests that carry another epoch than the endpoint's are discarded without an answer and do not
  // change the word, which the read behind them shows.
  task automatic stale_requests(int word);
    remote_write(word, random_data(STREAM_TEST), '1, 0, epoch_after(endpoint_epoch[0], 7), 1);
    remote_read(word, 0, 0, epoch_after(endpoint_epoch[0], 3), 1);
    remote_issue(CMD_ATOMIC, OP_ADD, 2'd3, 5'd0, word, operand_strobes(OP_ADD, 2'd3, 5'd0), 256'd1, 0, 0,
                 epoch_after(endpoint_epoch[0], 5), 1, 0);
    remote_write(word + 1, random_data(STREAM_TEST), lane_strobes(4'b0110), 0, epoch_after(endpoint_epoch[0], 1), 1);
    remote_read(word);
    remote_read(word + 1);
    drain("requests with a stale epoch");
  endtask

  // The epoch takes all eight values, and each NOTICE must carry it.
  task automatic epoch_laps(int known_word);
    int notices;
    for (int lap = 0; lap < 9; lap++) begin
      notices = notices_seen[0];
      core_pulse(1 + lap % 4);
      wait_link_up("epoch lap");
      wait_handshake("epoch lap");
      if (notices_seen[0] - notices != 3)
        fail($sformatf("epoch lap %0d: %0d NOTICEs, expected 3", lap, notices_seen[0] - notices));
      remote_read(known_word + lap);
      axi_read(4'(lap % 12), address_of(other_socket(1 + lap % 3), 40 + lap, 0), 8'd0, 3'd5, BURST_INCR);
      drain("epoch lap");
    end
    $display("core resets: the endpoint epoch is %0d after its laps", endpoint_epoch[0]);
  endtask

  // A second reset before any ACK arrived. The ACKs to the first NOTICEs reach the endpoint after it and
  // must be discarded, so a read to another socket waits for the second ACKs and holds back the local
  // read behind it.
  task automatic second_reset_in_handshake(int known_word);
    int notices;
    int first;
    int target;
    int requests;
    target = other_socket(2);
    for (int s = 0; s < SOCKETS; s++)
      hold_acks[s] = 1;
    notices = notices_seen[0];
    core_pulse(3);
    wait_notices("first reset of two", notices + 3);
    first = int'(endpoint_epoch[0]);
    tick(3);
    core_pulse(2);
    wait_link_up("second reset of two");
    wait_notices("second reset of two", notices + 6);
    release_acks_epoch = first;
    for (int id = 0; id < 12; id++)
      r_done_cycle[id] = -1;
    requests = requests_seen[0][target];
    axi_read(4'd4, address_of(target, 60, 0), 8'd0, 3'd5, BURST_INCR);
    axi_read(4'd5, address_of(int'(own_socket), known_word, 0), 8'd0, 3'd5, BURST_INCR);
    tick(80);
    if (requests_seen[0][target] != requests || r_done_cycle[4] >= 0)
      fail("second reset: the endpoint issued a read to a socket whose ACK answered the earlier NOTICE");
    if (r_done_cycle[5] >= 0)
      fail("second reset: a local read passed a read that waits for its socket's ACK");
    if (!handshake_on[0])
      fail("second reset: the handshake ended on the ACKs to the earlier NOTICEs");
    for (int s = 0; s < SOCKETS; s++)
      hold_acks[s] = 0;
    release_acks_epoch = int'(endpoint_epoch[0]);
    wait_handshake("second reset of two");
    drain("second reset of two");
    if (r_done_cycle[5] < r_done_cycle[4])
      fail("second reset: the local read returned before the read issued ahead of it");
  endtask

  // A socket reset while the endpoint is in reset loses its NOTICE in the controller. It answers the
  // endpoint's NOTICE with one of its own, from which the endpoint learns its epoch, so reads to it are
  // served afterwards.
  task automatic socket_reset_in_reset();
    int target;
    int errors;
    int downs;
    target = other_socket(2);
    drain("before a socket reset in a reset");
    downs = link_downs;
    core_reset_on = 1;
    while (link_downs == downs)
      @(posedge clk);
    socket_reset_request[target] = 1;
    tick(2);
    core_reset_on = 0;
    wait_link_up("socket reset in a reset");
    wait_handshake("socket reset in a reset");
    wait_sockets("socket reset in a reset");
    tick(20);
    errors = error_beats;
    for (int k = 0; k < 8; k++)
      axi_read(4'(k), address_of(target, 80 + k, 0), 8'd0, 3'd5, BURST_INCR);
    drain("socket reset in a reset");
    if (error_beats != errors)
      fail($sformatf("socket reset in a reset: %0d reads to socket %0d ended in an error", error_beats - errors, target));
  endtask

  // A socket that is reset while the endpoint waits for its ACK loses the NOTICE, and its own NOTICE
  // ends the wait.
  task automatic socket_reset_in_wait(int known_word);
    int target;
    int acks;
    int notices;
    int waited;
    target = other_socket(1);
    hold_acks[target] = 1;
    notices = notices_seen[0];
    core_pulse(4);
    wait_link_up("socket reset in a wait");
    wait_notices("socket reset in a wait", notices + 3);
    waited = 0;
    while (!(socket_answered[0][other_socket(2)] && socket_answered[0][other_socket(3)]) && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    tick(4);
    axi_read(4'd6, address_of(target, 70, 0), 8'd0, 3'd5, BURST_INCR);
    remote_read(known_word);
    acks = acks_seen[0];
    socket_reset_request[target] = 1;
    hold_acks[target] = 0;
    wait_handshake("socket reset in a wait");
    drain("socket reset in a wait");
    if (acks_seen[0] == acks)
      fail("socket reset in a wait: the endpoint did not answer the socket's NOTICE");
    if (socket_waiting[target][0])
      fail("socket reset in a wait: the socket still waits for the endpoint");
    axi_read(4'd6, address_of(target, 71, 0), 8'd0, 3'd5, BURST_INCR);
    remote_read(known_word + 1);
    drain("socket reset in a wait");
  endtask

  // The sockets take epochs 1, 2 and 3, so that the epochs which the endpoint learns from their ACKs
  // after its own resets differ.
  task automatic spread_socket_epochs();
    for (int lap = 0; lap < 3; lap++) begin
      for (int step = 1; step < SOCKETS; step++)
        if (lap < step)
          socket_reset_request[other_socket(step)] = 1;
      tick(2);
      wait_sockets("socket epochs");
    end
  endtask

  task automatic run_reset_core();
    power_up(2'd0);
    fill_words(0, 512);
    drain("fill");
    spread_socket_epochs();
    stale_requests(290);

    remote_traffic_on = 1;
    axi_traffic_on = 1;
    fork
      remote_traffic(0, 128, 90);
      axi_traffic(128, 128, 1, 60);
    join_none
    tick(200);
    core_reset_in_traffic(40, 300);
    tick(300);
    stop_traffic();
    drain("after core reset");
    csr_check(CSR_STATUS, 32'd3, 32'd3);
    exact_transmit_credits(320);

    // short pulse with the link idle
    core_reset_in_traffic(1, 340);
    drain("after short reset");
    stale_requests(292);
    epoch_laps(350);
    second_reset_in_handshake(360);
    socket_reset_in_wait(362);
    socket_reset_in_reset();
    read_back(0, 512);
    test_mode_resets();
  endtask

  // test_mode bypasses the two synchronizer stages, so both edges of the core reset reach flit_ready
  // exactly two cycles sooner than in functional mode, where they take at most 5.
  task automatic core_reset_edges(output int fall, output int rise);
    drain("before a reset edge measurement");
    core_reset_on = 1;
    tick(12);
    fall = flit_ready_cycle - core_edge_cycle;
    core_reset_on = 0;
    tick(12);
    rise = flit_ready_cycle - core_edge_cycle;
    wait_link_up("reset edge measurement");
    csr_check(CSR_STATUS, 32'd3, 32'd3);
  endtask

  task automatic test_mode_resets();
    int fall [2];
    int rise [2];
    core_reset_edges(fall[0], rise[0]);
    test_mode = 1'b1;
    tick(2);
    core_reset_edges(fall[1], rise[1]);
    remote_read(300);
    axi_read(4'd2, address_of(int'(own_socket), 301, 0), 8'd0, 3'd5, BURST_INCR);
    drain("test_mode traffic");
    test_mode = 1'b0;
    tick(2);
    $display("core reset to flit_ready: fall %0d and rise %0d cycles, with test_mode %0d and %0d", fall[0], rise[0],
             fall[1], rise[1]);
    if (fall[0] > 5 || rise[0] > 5)
      fail("a core reset edge took more than 5 cycles to reach flit_ready");
    if (fall[1] != fall[0] - 2 || rise[1] != rise[0] - 2)
      fail("test_mode did not take the two synchronizer stages out of the core reset path");
  endtask

  // ONE-CYCLE CORE RESET AROUND A REMOTE ANSWER
  // A pulse on rst_n that covers one clk edge holds the partitions in reset for a single cycle, and a
  // bank's answer to a remote request can be on lane R in exactly that cycle. The pulse is swept over
  // the cycles after a remote read, a remote atomic or both reach the endpoint, each offset from an idle
  // link. A request that the reset drops must get no response packet, the endpoint must acknowledge the
  // NOTICEs that the sockets send after its reset, every credit must come back, and traffic to and from
  // every socket must then pass.
  localparam int PULSE_OFFSETS = 12;       // cycles from the request's arrival to the fall at the pin
  localparam int PULSE_READ = 0;
  localparam int PULSE_ATOMIC = 1;
  localparam int PULSE_BOTH = 2;
  localparam int PULSE_TRAFFIC_WORD = 900;

  function automatic string pulse_name(int kind);
    if (kind == PULSE_READ)
      return "read";
    if (kind == PULSE_ATOMIC)
      return "atomic";
    return "read and atomic";
  endfunction

  task automatic pulse_traffic(int base);
    for (int step = 1; step < SOCKETS; step++) begin
      remote_source = other_socket(step);
      remote_read(base + step);
      remote_write(base + 4 + step, random_data(STREAM_TEST), '1);
      remote_random_atomic(base + 8 + step);
      axi_read(4'(step), address_of(other_socket(step), base + step, 0), 8'd0, 3'd5, BURST_INCR);
      stage_beat(random_data(STREAM_TEST), '1);
      axi_write(4'(4 + step), address_of(other_socket(step), base + 4 + step, 0), 8'd0, 3'd5, BURST_INCR);
    end
    remote_source = -1;
    axi_read(4'd8, address_of(int'(own_socket), base + 12, 0), 8'd0, 3'd5, BURST_INCR);
    drain("traffic after a reset pulse");
  endtask

  // The read and the atomic come from two sockets and go to two banks, so that both answers take lane R
  // in neighbouring cycles.
  task automatic pulse_case(int kind, int offset, int row, output int answered);
    int requests;
    int responses;
    int downs;
    int acks;
    int waited;
    answered = 0;
    drain("before a reset pulse");
    requests = remote_requests;
    responses = remote_responses;
    downs = link_downs;
    acks = acks_seen[0];

    remote_source = other_socket(1 + offset % 3);
    if (kind != PULSE_ATOMIC)
      remote_read(word_at(row, offset % 4));
    remote_source = other_socket(1 + (offset + 1) % 3);
    if (kind != PULSE_READ)
      remote_atomic(OP_ADD, 2'd3, 5'd0, word_at(row, (offset + 1) % 4), 256'(offset + 1));
    remote_source = -1;

    // The pin is driven at falling edges, so that the pulse covers exactly one rising edge whatever the
    // order of the processes at that edge.
    @(negedge clk);
    waited = 0;
    while (remote_requests == requests && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (remote_requests == requests) begin
      fail($sformatf("reset pulse after a remote %s: the request did not reach the endpoint", pulse_name(kind)));
      return;
    end
    repeat (offset) @(negedge clk);
    core_reset_on = 1;
    @(negedge clk);
    core_reset_on = 0;

    // handshake
    waited = 0;
    while (link_downs == downs && waited < 20) begin
      @(posedge clk);
      waited++;
    end
    if (link_downs == downs)
      fail("reset pulse: flit_ready did not fall after a pulse of one cycle");
    wait_link_up("reset pulse");
    wait_handshake("reset pulse");
    waited = 0;
    while (acks_seen[0] - acks < 3 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (acks_seen[0] - acks != 3)
      fail($sformatf("reset pulse %0d cycles after a remote %s: the endpoint acknowledged %0d of the 3 NOTICEs sent to it after its reset",
                     offset, pulse_name(kind), acks_seen[0] - acks));
    answered = remote_responses - responses;

    pulse_traffic(PULSE_TRAFFIC_WORD);
    exact_transmit_credits(PULSE_TRAFFIC_WORD + 16);
  endtask

  task automatic run_reset_pulse();
    power_up(2'd3);
    fill_words(0, WORDS);
    drain("fill");
    for (int kind = PULSE_READ; kind <= PULSE_BOTH; kind++) begin
      string outcomes;
      bit dropped_seen;
      bit answered_seen;
      outcomes = "";
      dropped_seen = 0;
      answered_seen = 0;
      for (int offset = 0; offset < PULSE_OFFSETS; offset++) begin
        int answered;
        pulse_case(kind, offset, kind * PULSE_OFFSETS + offset, answered);
        outcomes = {outcomes, $sformatf("%0d", answered)};
        if (answered == 0)
          dropped_seen = 1;
        if (answered == ((kind == PULSE_BOTH) ? 2 : 1))
          answered_seen = 1;
      end
      $display("one-cycle core reset after a remote %s, answers before the reset at offsets 0 to %0d: %s", pulse_name(kind),
               PULSE_OFFSETS - 1, outcomes);

      // Both outcomes show that the sweep spans the answer's passage through lane R.
      if (!dropped_seen || !answered_seen)
        fail($sformatf("reset pulse after a remote %s: the sweep did not reach from dropped requests to answered ones",
                       pulse_name(kind)));
    end
  endtask

  // STALE ANSWERS
  // An answer held in the link while the endpoint is reset reaches it after the reset. The endpoint
  // allocates the answer's reorder buffer entry again, for a read to a third socket whose answer is held
  // in turn. The stale answer arrives while that entry waits, and the read must still return the third
  // socket's word.
  localparam int REUSE_TRIES = 300;

  // Reads to the socket, each with a local read behind it in two of three steps so that the entries
  // advance by one or two, until a read to it is given the held tag.
  task automatic reuse_tag(int socket, int tag, string where);
    held_tag_seen = 0;
    hold_reply_tag = tag;
    for (int step = 0; step < REUSE_TRIES && !held_tag_seen; step++) begin
      int waited;
      axi_read(4'(step % 8), address_of(socket, 600 + step % 200, 0), 8'd0, 3'd5, BURST_INCR);
      if (step % 3 != 0)
        axi_read(4'(8 + step % 4), address_of(int'(own_socket), step % 256, 0), 8'd0, 3'd5, BURST_INCR);
      waited = 0;
      while (axi_pending() != 0 && !held_tag_seen && waited < 200) begin
        @(posedge clk);
        waited++;
      end
    end
    if (!held_tag_seen)
      fail($sformatf("%s: no read to socket %0d was given tag %0d in %0d tries", where, socket, tag, REUSE_TRIES));
  endtask

  task automatic release_reused_tag(string where);
    int delivered;
    int waited;
    delivered = stale_delivered;
    for (int s = 0; s < SOCKETS; s++)
      hold_from[s] = 0;
    waited = 0;
    while (stale_delivered == delivered && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (stale_delivered == delivered)
      fail($sformatf("%s: the stale answer was not delivered", where));
    tick(12);
    release_reply_tag = 1;
    drain(where);
  endtask

  task automatic stale_after_reset();
    int held;
    int third;
    int requests;
    int tag;
    held = other_socket(1);
    third = other_socket(2);
    drain("before a stale answer");
    hold_from[held] = 1;
    requests = requests_seen[0][held];
    axi_read(4'd1, address_of(held, 500, 0), 8'd0, 3'd5, BURST_INCR);
    while (requests_seen[0][held] == requests)
      @(posedge clk);
    tag = endpoint_tag;
    tick(4);
    core_pulse(3);
    wait_link_up("stale answer after a reset");
    while (!socket_answered[0][third] && flit_ready)
      @(posedge clk);
    reuse_tag(third, tag, "stale answer after a reset");
    if (socket_answered[0][held])
      fail("stale answer after a reset: the held socket answered before its stale answer was sent");
    release_reused_tag("stale answer after a reset");
    wait_handshake("stale answer after a reset");
    axi_read(4'd1, address_of(held, 501, 0), 8'd0, 3'd5, BURST_INCR);
    drain("stale answer after a reset");
    $display("stale answer after a reset: tag %0d given to a read of socket %0d, which met the stale answer", tag, third);
  endtask

  // The same with a reset of the socket instead: its NOTICE completes the open read with SLVERR, and its
  // answer from before the reset, with the old epoch, arrives while the entry waits for a third socket.
  task automatic stale_after_notice();
    int held;
    int third;
    int requests;
    int tag;
    held = other_socket(3);
    third = other_socket(1);
    drain("before a stale epoch");
    hold_from[held] = 1;
    requests = requests_seen[0][held];
    axi_read(4'd1, address_of(held, 510, 0), 8'd0, 3'd5, BURST_INCR);
    while (requests_seen[0][held] == requests)
      @(posedge clk);
    tag = endpoint_tag;
    tick(4);
    socket_reset_request[held] = 1;
    wait_axi("stale epoch: the read completed by the NOTICE");
    while (socket_waiting[held][0])
      @(posedge clk);
    reuse_tag(third, tag, "stale epoch after a NOTICE");
    release_reused_tag("stale epoch after a NOTICE");
    axi_read(4'd1, address_of(held, 511, 0), 8'd0, 3'd5, BURST_INCR);
    drain("stale epoch after a NOTICE");
    $display("stale epoch after a NOTICE: tag %0d completed with SLVERR, reused for socket %0d", tag, third);
  endtask

  // A socket is reset in mid-traffic while the endpoint's answers are held back, so the NOTICE waits
  // behind requests taken before it and more requests queue behind it. Open beats to the socket end
  // with SLVERR. Then two sockets are reset together.
  task automatic socket_reset_in_traffic();
    int acks;
    remote_traffic_on = 1;
    axi_traffic_on = 1;
    fork
      remote_traffic(0, 128, 90);
      axi_traffic(128, 128, 1, 60);
    join_none
    tick(150);
    hold_tx_credit[1] = 1;
    tick(20);
    acks = acks_seen[0];
    socket_reset_request[other_socket(2)] = 1;
    tick(40);
    hold_tx_credit[1] = 0;
    tick(150);
    socket_reset_request[other_socket(1)] = 1;
    socket_reset_request[other_socket(3)] = 1;
    tick(200);
    stop_traffic();
    drain("socket reset in traffic");
    if (acks_seen[0] - acks != 3)
      fail($sformatf("socket reset in traffic: %0d ACKs for 3 NOTICEs", acks_seen[0] - acks));
    for (int s = 0; s < SOCKETS; s++)
      if (socket_modeled(s) && socket_waiting[s][0])
        fail($sformatf("socket reset in traffic: socket %0d still waits for the endpoint", s));
  endtask

  // Each socket is reset a different number of times, so that every socket epoch takes all eight values
  // and the three end apart. Reads both ways follow each lap.
  task automatic socket_laps();
    logic [2:0] start [SOCKETS];
    for (int s = 0; s < SOCKETS; s++)
      start[s] = socket_epoch[s];
    for (int lap = 0; lap < 11; lap++) begin
      for (int step = 1; step < SOCKETS; step++)
        if (lap < 7 + step)
          socket_reset_request[other_socket(step)] = 1;
      tick(2);
      wait_sockets("socket epochs");
      for (int step = 1; step < SOCKETS; step++) begin
        axi_read(4'(step), address_of(other_socket(step), 80 + lap, 0), 8'd0, 3'd5, BURST_INCR);
        stage_beat(random_data(STREAM_TEST), '1);
        axi_write(4'(4 + step), address_of(other_socket(step), 100 + lap, 0), 8'd0, 3'd5, BURST_INCR);
        remote_read(lap * 3 + step);
      end
      drain("socket epoch lap");
    end
    for (int step = 1; step < SOCKETS; step++)
      if (socket_epoch[other_socket(step)] != epoch_after(start[other_socket(step)], 7 + step))
        fail($sformatf("socket epoch lap: socket %0d is at epoch %0d", other_socket(step), socket_epoch[other_socket(step)]));
  endtask

  // Every reorder buffer entry waits for one of the three sockets when one of them is reset, so the
  // sweep must complete exactly the entries of that socket, wherever they lie. Reads and single writes
  // alternate, so that both response kinds are swept.
  task automatic sweep_full_buffer(int step);
    int target;
    int requests;
    int waited;
    target = other_socket(step);
    drain("before a full sweep");
    for (int s = 0; s < SOCKETS; s++)
      hold_from[s] = 1;
    requests = dut_requests;
    for (int k = 0; k < 136; k++) begin
      int socket;
      socket = other_socket(1 + (k + step) % 3);
      if (k % 2 == 0)
        axi_read(4'(k % 12), address_of(socket, 700 + k / 6, 0), 8'd0, 3'd5, BURST_INCR);
      else begin
        stage_beat(random_data(STREAM_TEST), '1);
        axi_write(4'(k % 12), address_of(socket, 760 + k / 6, 0), 8'd0, 3'd5, BURST_INCR);
      end
    end
    waited = 0;
    while (dut_requests - requests < 128 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    tick(20);
    if (dut_requests - requests != 128)
      fail($sformatf("full sweep: %0d requests open to the sockets, expected 128", dut_requests - requests));

    // ACKs that answer no NOTICE of the endpoint reach it while every entry waits, and must be discarded
    stray_ack_epoch = int'(epoch_after(endpoint_epoch[0], 4));
    tick(12);
    socket_reset_request[target] = 1;
    while (socket_waiting[target][0] && waited < 1200) begin
      @(posedge clk);
      waited++;
    end
    for (int s = 0; s < SOCKETS; s++)
      hold_from[s] = 0;
    drain("full sweep");
  endtask

  // Answers to every tag while no request waits for them, once with the reorder buffer idle and once
  // while local reads pass through every entry. The endpoint must discard them all.
  task automatic stray_answers();
    int delivered;
    drain("before stray answers");
    delivered = stale_delivered;
    stray_socket = other_socket(1);
    tick(140);
    stray_socket = other_socket(2);
    for (int k = 0; k < 160; k++) begin
      axi_read(4'(k % 12), address_of(int'(own_socket), k % 256, 0), 8'd0, 3'd5, BURST_INCR);
      tick(1);
    end
    drain("stray answers");
    if (stale_delivered - delivered != 256)
      fail($sformatf("stray answers: %0d of 256 delivered", stale_delivered - delivered));
    for (int k = 0; k < 160; k++) begin
      axi_read(4'(k % 12), address_of((k % 2 == 0) ? int'(own_socket) : other_socket(1 + k % 3), k % 128, 0), 8'd0, 3'd5,
               BURST_INCR);
      while (axi_pending() > 16)
        @(posedge clk);
    end
    drain("after stray answers");
  endtask

  // The first read's answer is held, so the reads behind it are answered and wait in every other entry
  // for their turn to return. A second answer to each, with other data, must be discarded.
  task automatic duplicate_answer_laps();
    int held;
    int target;
    int requests;
    int waited;
    held = other_socket(2);
    target = other_socket(1);
    drain("before duplicate answers");
    hold_from[held] = 1;
    requests = requests_seen[0][held];
    axi_read(4'd0, address_of(held, 700, 0), 8'd0, 3'd5, BURST_INCR);
    while (requests_seen[0][held] == requests)
      @(posedge clk);
    duplicate_answers = 1;
    requests = requests_seen[0][target];
    for (int k = 0; k < 127; k++)
      axi_read(4'(1 + k % 11), address_of(target, 600 + k % 100, 0), 8'd0, 3'd5, BURST_INCR);
    waited = 0;
    while ((requests_seen[0][target] - requests < 127 || link_pending > 0) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    tick(20);
    duplicate_answers = 0;
    if (requests_seen[0][target] - requests != 127)
      fail($sformatf("duplicate answers: %0d of 127 reads issued behind the held one", requests_seen[0][target] - requests));
    hold_from[held] = 0;
    drain("duplicate answers");
  endtask

  // Answers of two sockets wait in the endpoint's response buffer behind a stream of local read
  // responses when the third socket's NOTICE arrives. Only the third socket's entries may end in SLVERR.
  task automatic notice_meets_answers(int step);
    int target;
    int requests;
    target = other_socket(step);
    drain("before a NOTICE meets answers");
    for (int s = 0; s < SOCKETS; s++)
      hold_from[s] = 1;
    requests = dut_requests;
    for (int k = 0; k < 48; k++)
      axi_read(4'(k % 8), address_of(other_socket(1 + k % 3), 640 + k, 0), 8'd0, 3'd5, BURST_INCR);
    while (dut_requests - requests < 48)
      @(posedge clk);
    tick(10);
    for (int k = 0; k < 4; k++)
      axi_read(4'(8 + k), address_of(int'(own_socket), 64 * k, 0), 8'd63, 3'd5, BURST_INCR);
    tick(30);
    for (int s = 0; s < SOCKETS; s++)
      if (s != target)
        hold_from[s] = 0;
    socket_reset_request[target] = 1;
    tick(100);
    hold_from[target] = 0;
    drain("NOTICE meets answers");
  endtask

  task automatic run_reset_stale();
    power_up(2'd3);
    fill_words(0, 256);
    drain("fill");
    stray_answers();
    duplicate_answer_laps();
    stale_after_reset();
    stale_after_notice();
    socket_reset_in_traffic();
    for (int step = 1; step < SOCKETS; step++) begin
      sweep_full_buffer(step);
      notice_meets_answers(step);
    end
    socket_laps();
    stale_after_notice();
    stale_after_reset();
    read_back(0, 256);
    csr_check(CSR_STATUS, 32'd3, 32'd3);
    overlap_reset();
  endtask

  // A register reset inside a core reset makes it joint: every epoch returns to 0, no NOTICE follows
  // and SOCKET_ID is cleared. The sockets do not recover from it, so it comes last, and the bench gives
  // them epoch 0 for the endpoint by hand.
  task automatic overlap_reset();
    int notices;
    int answers;
    drain("before an overlapping reset");
    notices = notices_seen[0];
    answers = answers_seen[0];
    core_reset_on = 1;
    tick(3);
    reg_reset_on = 1;
    tick(4);
    reg_reset_on = 0;
    tick(6);
    core_reset_on = 0;
    wait_link_up("overlapping reset");
    tick(60);
    if (notices_seen[0] != notices || answers_seen[0] != answers || handshake_on[0])
      fail("overlapping reset: the endpoint made a handshake after a joint reset");
    csr_check(CSR_CTRL, 32'd0);
    csr_write(CSR_CTRL, ctrl_value(1));
    for (int s = 0; s < SOCKETS; s++)
      socket_learned[s][0] = '0;
    remote_read(40);
    remote_read(41, 0, 0, int'(epoch_after(endpoint_epoch[0], 2)), 1);
    drain("overlapping reset");
  endtask

  // SWEEP OF ONE SOCKET
  // Reads and writes to every socket of the controller wait with their answers held when one socket is
  // reset. Its NOTICE must end exactly that socket's beats, with SLVERR, while the beats of the others
  // keep waiting and later return their own answers. The swept socket's beats are queued first, so
  // they can return while the others still wait. Run from two own sockets, every pair of sockets is
  // met, one bit apart or two.
  localparam int SWEEP_BEATS = 8;

  // beats of a socket, read with ID socket and written with ID 4 + socket
  function automatic int socket_beats_open(int socket);
    return axi_outstanding(socket) + axi_outstanding(4 + socket);
  endfunction

  task automatic socket_beats(int socket, int word);
    axi_read(4'(socket), address_of(socket, word, 0), 8'd0, 3'd5, BURST_INCR);
    stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'(4 + socket), address_of(socket, word + 32, 0), 8'd0, 3'd5, BURST_INCR);
  endtask

  task automatic sweep_one_socket(int target, int base);
    int requests;
    int waited;
    int open;
    drain("before a sweep of one socket");
    for (int s = 0; s < SOCKETS; s++)
      hold_from[s] = 1;
    requests = dut_requests;
    for (int k = 0; k < SWEEP_BEATS; k++)
      socket_beats(target, base + k);
    for (int k = 0; k < SWEEP_BEATS; k++)
      for (int step = 1; step < SOCKETS; step++)
        if (other_socket(step) != target)
          socket_beats(other_socket(step), base + k);
    waited = 0;
    while (dut_requests - requests < 6 * SWEEP_BEATS && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    tick(10);
    if (dut_requests - requests != 6 * SWEEP_BEATS)
      fail($sformatf("sweep of socket %0d: %0d requests on the link, expected %0d", target, dut_requests - requests,
                     6 * SWEEP_BEATS));

    socket_reset_request[target] = 1;
    tick(2);
    waited = 0;
    while (socket_waiting[target][0] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (socket_waiting[target][0])
      fail($sformatf("sweep of socket %0d: the endpoint did not answer its NOTICE", target));

    // The swept socket's answers from before its reset now arrive with the old epoch and must be
    // discarded, while the other sockets' entries still wait.
    hold_from[target] = 0;
    waited = 0;
    while (socket_beats_open(target) > 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    tick(20);
    open = socket_beats_open(target);
    if (open > 0)
      fail($sformatf("sweep of socket %0d: %0d of its %0d beats still open after its NOTICE", target, open,
                     2 * SWEEP_BEATS));
    for (int step = 1; step < SOCKETS; step++)
      if (other_socket(step) != target) begin
        open = socket_beats_open(other_socket(step));
        if (open < 2 * SWEEP_BEATS)
          fail($sformatf("sweep of socket %0d ended %0d beats of socket %0d, whose answers are held", target,
                         2 * SWEEP_BEATS - open, other_socket(step)));
      end

    for (int s = 0; s < SOCKETS; s++)
      hold_from[s] = 0;
    drain("sweep of one socket");
  endtask

  task automatic sweep_each_socket();
    for (int step = 1; step < SOCKETS; step++)
      sweep_one_socket(other_socket(step), 64 * step);
    $display("sweep of each socket from socket %0d: done", own_socket);
  endtask

  task automatic run_sweep_sockets();
    power_up(2'd3);
    sweep_each_socket();
    power_up(2'd0);
    sweep_each_socket();
  endtask

  // ANSWERS FROM THE WRONG SOCKET
  // While a beat's answer is held, another socket sends a response with the beat's tag and its own
  // current epoch. The endpoint must discard it, so the beat still waits and ends with the answer of
  // its own socket. A misdirected read carries other data, and a misdirected write SLVERR.
  // Each reorder buffer entry compares the source with the socket it waits for, so every pass takes
  // single beats through a whole lap of entries. Reads and writes alternate and the second pass swaps
  // them, so every tag meets a misdirected read and a misdirected write.
  localparam int ENDPOINT_TAGS = 128;

  bit misdirected_read [ENDPOINT_TAGS];
  bit misdirected_write [ENDPOINT_TAGS];

  task automatic wrong_source_case(int right, int wrong, bit write, int word, output int tag);
    int requests;
    int delivered;
    int waited;
    string kind;
    kind = write ? "write" : "read";
    tag = -1;
    wait_axi("before a misdirected answer");
    hold_from[right] = 1;
    requests = requests_seen[0][right];
    if (write) begin
      stage_beat(random_data(STREAM_TEST), '1);
      axi_write(4'd5, address_of(right, word, 0), 8'd0, 3'd5, BURST_INCR);
    end else
      axi_read(4'd1, address_of(right, word, 0), 8'd0, 3'd5, BURST_INCR);
    waited = 0;
    while (requests_seen[0][right] == requests && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (requests_seen[0][right] == requests) begin
      fail($sformatf("misdirected answer: the %s to socket %0d did not reach the link", kind, right));
      hold_from[right] = 0;
      drain("misdirected answer");
      return;
    end
    tag = endpoint_tag;
    tick(4);

    delivered = stale_delivered;
    misdirect_status = write ? RESP_SLVERR : RESP_OKAY;
    misdirect_socket = wrong;
    misdirect_tag = tag;
    waited = 0;
    while (stale_delivered == delivered && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (stale_delivered == delivered)
      fail($sformatf("misdirected answer: the answer of socket %0d to tag %0d was not delivered", wrong, tag));
    tick(20);
    if (axi_pending() == 0)
      fail($sformatf("misdirected answer: the %s to socket %0d (tag %0d) ended on an answer from socket %0d", kind,
                     right, tag, wrong));

    hold_from[right] = 0;
    wait_axi("misdirected answer");
    if (write)
      misdirected_write[tag] = 1;
    else
      misdirected_read[tag] = 1;
  endtask

  // Two beats of each kind go to one pair of sockets before the next pair, so every twelve beats meet
  // all six pairs with both kinds.
  task automatic misdirected_answers(int pass);
    int pair;
    int right;
    int wrong;
    int tag;
    int tags;
    bit seen [ENDPOINT_TAGS];
    tags = 0;
    drain("before misdirected answers");
    for (int k = 0; k < ENDPOINT_TAGS; k++) begin
      pair = k / 2 % 6;
      right = 1 + pair % 3;
      wrong = 1 + (pair % 3 + 1 + pair / 3) % 3;
      wrong_source_case(other_socket(right), other_socket(wrong), (k + pass) % 2 == 1, 300 + k, tag);
      if (tag >= 0 && !seen[tag]) begin
        seen[tag] = 1;
        tags++;
      end
    end
    $display("misdirected answers from socket %0d: %0d beats on %0d tags", own_socket, ENDPOINT_TAGS, tags);
  endtask

  task automatic run_wrong_source();
    int missed;
    for (int t = 0; t < ENDPOINT_TAGS; t++) begin
      misdirected_read[t] = 0;
      misdirected_write[t] = 0;
    end
    power_up(2'd3);
    misdirected_answers(0);
    power_up(2'd0);
    misdirected_answers(1);

    missed = 0;
    for (int t = 0; t < ENDPOINT_TAGS; t++)
      if (!misdirected_read[t] || !misdirected_write[t]) begin
        if (missed < 4)
          $display("  tag %0d: misdirected read %0d, misdirected write %0d", t, misdirected_read[t], misdirected_write[t]);
        missed++;
      end
    if (missed > 0)
      fail($sformatf("misdirected answers: %0d of %0d tags did not meet both a read and a write", missed,
                     ENDPOINT_TAGS));
  endtask

  // TWO ENDPOINTS
  // The second endpoint holds pair_socket, and the controller acts for the other two sockets. Both
  // masters and the controller's sockets run traffic to every slice while one endpoint is reset.
  bit peer_traffic_on = 0;

  // One register access of the second endpoint, moving on reg_clk edges only.
  task automatic peer_csr(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] value,
                          output logic [1:0] resp);
    int waited;
    value = '0;
    resp = RESP_SLVERR;
    @(posedge clk);
    while (!peer_reg_phase)
      @(posedge clk);
    peer_csr_addr <= addr;
    peer_csr_wdata <= data;
    peer_csr_awvalid <= write;
    peer_csr_wvalid <= write;
    peer_csr_arvalid <= !write;
    waited = 0;
    while (waited < 400) begin
      @(posedge clk);
      waited++;
      if (peer_reg_phase) begin
        if (peer_csr_awvalid && peer_csr_awready)
          peer_csr_awvalid <= 1'b0;
        if (peer_csr_wvalid && peer_csr_wready)
          peer_csr_wvalid <= 1'b0;
        if (peer_csr_arvalid && peer_csr_arready)
          peer_csr_arvalid <= 1'b0;
        if (write && peer_csr_bvalid) begin
          resp = peer_csr_bresp;
          break;
        end
        if (!write && peer_csr_rvalid) begin
          resp = peer_csr_rresp;
          value = peer_csr_rdata;
          break;
        end
      end
    end
    peer_csr_awvalid <= 1'b0;
    peer_csr_wvalid <= 1'b0;
    peer_csr_arvalid <= 1'b0;
    if (waited >= 400)
      fail($sformatf("second endpoint: register access to 0x%02h did not complete", addr));
  endtask

  task automatic peer_csr_check(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    logic [1:0] resp;
    peer_csr(1'b0, addr, 32'd0, value, resp);
    if (resp != RESP_OKAY || (value & mask) !== (expected & mask))
      fail($sformatf("second endpoint: CSR 0x%02h reads %h with resp %0d, expected %h under mask %h", addr, value, resp,
                     expected, mask));
  endtask

  task automatic wait_peer_up(string where);
    int waited;
    waited = 0;
    while (!(peer_ready && peer_rx_credit_count[0] == RX_DEPTH && peer_rx_credit_count[1] == RX_DEPTH) && waited < 80) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 80)
      fail($sformatf("%s: the second endpoint's link did not come up with %0d credits per VC", where, RX_DEPTH));
  endtask

  // Both endpoints and the controller power up together. SOCKET_ID of each is written afterwards.
  task automatic pair_power_up(logic [1:0] socket, logic [1:0] second);
    logic [31:0] value;
    logic [1:0] resp;
    bench_armed = 0;
    armed_cycles = 0;
    own_socket = socket;
    pair_socket = second;
    pair_mode = 1;
    random_seed(seed);
    model_clear();
    model_seed_peers();
    hold_tx_credit[0] = 0;
    hold_tx_credit[1] = 0;
    core_reset_on = 1;
    reg_reset_on = 1;
    peer_core_reset_on = 1;
    peer_reg_reset_on = 1;
    joint_reset_phase("two endpoints");
    core_reset_on = 0;
    reg_reset_on = 0;
    peer_core_reset_on = 0;
    peer_reg_reset_on = 0;
    bench_armed = 1;
    wait_link_up("two endpoints");
    wait_peer_up("two endpoints");
    csr_write(CSR_CTRL, ctrl_value(1));
    csr_check(CSR_CTRL, ctrl_value(1));
    peer_csr(1'b1, CSR_CTRL, {26'd0, second, 3'd0, 1'b1}, value, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("second endpoint: CTRL write answered %0d", resp));
    peer_csr_check(CSR_CTRL, {26'd0, second, 3'd0, 1'b1});
    peer_csr_check(CSR_STATUS, 32'd3, 32'd3);
    if (handshake_on[0] || handshake_on[1] || notices_seen[0] + notices_seen[1] != 0)
      fail("two endpoints: a reset handshake started after the reset of both domains");
    tick(4);
  endtask

  task automatic peer_random_op(int first, int count);
    int socket;
    int word;
    int kind;
    int pick;
    logic [3:0] id;
    logic [7:0] len;
    bit free;
    pick = random_below(STREAM_TEST, 10);
    if (pick < 4)
      socket = int'(own_socket);
    else if (pick < 7)
      socket = int'(pair_socket);
    else begin
      socket = (int'(pair_socket) + 1 + random_below(STREAM_TEST, 3)) % SOCKETS;
      if (socket == int'(own_socket))
        socket = (socket + 1) % SOCKETS;
      if (socket == int'(pair_socket))
        socket = (socket + 1) % SOCKETS;
    end
    word = first + random_below(STREAM_TEST, count);
    kind = random_below(STREAM_TEST, 10);
    if (kind < 5) begin
      id = 4'(random_below(STREAM_TEST, 8));
      len = 8'(random_below(STREAM_TEST, 4));
      if (word + int'(len) >= first + count || (word % 128) + int'(len) >= 128)
        len = 8'd0;
      free = 1;
      for (int n = 0; n <= int'(len); n++)
        if (!word_free(key_of(socket, word + n), CHANNEL_PEER_READ, 0))
          free = 0;
      if (free)
        peer_read(id, socket, word, len);
    end else if (kind < 8) begin
      id = 4'(8 + random_below(STREAM_TEST, 4));
      if (word_free(key_of(socket, word), CHANNEL_PEER_WRITE, 1))
        peer_write(id, socket, word, random_data(STREAM_TEST),
                   (random_below(STREAM_TEST, 2) == 1) ? '1 : lane_strobes(4'(random_below(STREAM_TEST, 16))));
    end else begin
      logic [3:0] op;
      logic [1:0] size;
      logic [4:0] offset;
      logic [255:0] bus;
      logic [5:0] awatop;
      id = 4'(12 + random_below(STREAM_TEST, 3));
      if (peer_outstanding(id) != 0 || !word_free(key_of(socket, word), CHANNEL_PEER_WRITE, 1))
        return;
      random_atomic_operands(key_of(socket, word), op, size, offset, bus);
      if (op == OP_SWAP)
        awatop = AWATOP_SWAP;
      else if (op == OP_CAS)
        awatop = AWATOP_COMPARE;
      else
        awatop = {(random_below(STREAM_TEST, 2) == 1) ? 2'b10 : 2'b01, 1'b0, op[2:0]};
      peer_atomic(id, awatop, socket, word, op, size, offset, bus);
    end
  endtask

  task automatic peer_traffic(int first, int count, int percent);
    while (peer_traffic_on) begin
      if (peer_pending() < 24 && random_below(STREAM_TEST, 100) < percent)
        peer_random_op(first, count);
      @(posedge clk);
    end
  endtask

  task automatic pair_traffic_start();
    remote_traffic_on = 1;
    axi_traffic_on = 1;
    peer_traffic_on = 1;
    fork
      remote_traffic(0, 128, 60);
      axi_traffic(128, 128, 1, 70, int'(pair_socket));
      peer_traffic(128, 128, 70);
    join_none
  endtask

  task automatic pair_traffic_stop(string where);
    remote_traffic_on = 0;
    axi_traffic_on = 0;
    peer_traffic_on = 0;
    tick(2);
    drain(where, 6000);
    if (open_to_peer != 0 || open_to_endpoint != 0)
      fail($sformatf("%s: %0d and %0d requests between the endpoints still open at idle", where, open_to_peer,
                     open_to_endpoint));
  endtask

  function automatic int pair_open(int port);
    return (port == 0) ? open_to_peer : open_to_endpoint;
  endfunction

  // Requests are open both ways between the endpoints before the reset.
  task automatic wait_open_both(string where);
    int waited;
    waited = 0;
    while (!(open_to_peer >= 4 && open_to_endpoint >= 4) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("%s: no requests open both ways between the endpoints", where));
  endtask

  // A reset of one endpoint makes the other's open beats to it end in OKAY or SLVERR.
  task automatic pair_reset_assert(int port);
    int socket;
    socket = (port == 0) ? int'(own_socket) : int'(pair_socket);
    relax_open[socket] = 1;
    relax_epoch[socket] = epoch_after(endpoint_epoch[port], 1);
    relax_master(1 - port, socket);
    if (port == 0)
      core_reset_on = 1;
    else
      peer_core_reset_on = 1;
  endtask

  task automatic pair_reset_release(int port);
    if (port == 0)
      core_reset_on = 0;
    else
      peer_core_reset_on = 0;
  endtask

  // The reset endpoint presents a read of its own slice and one of the other endpoint's while its
  // readies first rise, and after the handshake each endpoint reads the other's slice.
  task automatic pair_reset_in_traffic(int port, int cycles);
    int notices;
    int reset_socket;
    int other;
    string name;
    name = "the endpoint";
    if (port == 1)
      name = "the second endpoint";
    notices = notices_seen[port];
    reset_socket = (port == 0) ? int'(own_socket) : int'(pair_socket);
    other = (port == 0) ? int'(pair_socket) : int'(own_socket);
    pair_traffic_start();
    tick(300);
    wait_open_both("reset in traffic");
    $display("two endpoints: %0d requests open from the endpoint to the second, %0d the other way, at the reset of %s",
             open_to_peer, open_to_endpoint, name);
    pair_reset_assert(port);
    tick(cycles);
    if (port == 0) begin
      axi_read(4'd3, address_of(reset_socket, 300, 0), 8'd0, 3'd5, BURST_INCR);
      axi_read(4'd3, address_of(other, 301, 0), 8'd0, 3'd5, BURST_INCR);
    end else begin
      peer_read(4'd3, reset_socket, 300);
      peer_read(4'd3, other, 301);
    end
    pair_reset_release(port);
    tick(4);
    wait_notices("reset in traffic", notices + 3, port);
    wait_handshake("reset in traffic", port);
    if (port == 0 && (axi_first_accept_cycle < 0 || axi_first_accept_cycle - axi_release_cycle + 1 > 8))
      fail("reset in traffic: the endpoint did not take the read waiting at its release within 8 cycles");
    if (port == 1 && (peer_first_accept_cycle < 0 || peer_first_accept_cycle - peer_release_cycle + 1 > 8))
      fail("reset in traffic: the second endpoint did not take the read waiting at its release within 8 cycles");
    tick(200);
    pair_traffic_stop("reset in traffic");
    axi_read(4'd2, address_of(int'(pair_socket), 30, 0), 8'd1, 3'd5, BURST_INCR);
    peer_read(4'd2, int'(own_socket), 30, 8'd1);
    drain("after the handshake");
  endtask

  // A second reset of the endpoint before its ACKs arrived: the other endpoint's ACK is held in the
  // controller, which discards it at the second reset, and the sockets' ACKs reach the endpoint after it.
  task automatic pair_second_reset(int port);
    int notices;
    int first;
    notices = notices_seen[port];
    pair_traffic_start();
    tick(200);
    for (int s = 0; s < SOCKETS; s++)
      hold_acks[s] = 1;
    hold_ack_to[port] = 1;
    pair_reset_assert(port);
    tick(3);
    pair_reset_release(port);
    wait_notices("second reset", notices + 3, port);
    first = int'(endpoint_epoch[port]);
    tick(20);
    pair_reset_assert(port);
    tick(4);
    pair_reset_release(port);
    wait_notices("second reset", notices + 6, port);
    release_acks_epoch = first;
    hold_ack_to[port] = 0;
    tick(60);
    if (!handshake_on[port])
      fail("second reset: the handshake ended on answers to the earlier NOTICEs");
    for (int s = 0; s < SOCKETS; s++)
      hold_acks[s] = 0;
    release_acks_epoch = int'(endpoint_epoch[port]);
    wait_handshake("second reset", port);
    tick(200);
    pair_traffic_stop("second reset");
  endtask

  // The first endpoint's NOTICE to the second is held in the controller while the second is reset, so it
  // is lost, and the second's own NOTICE ends the first one's wait. The first learns the second's epoch
  // from that NOTICE, and the second the first's from the NOTICE that answers it.
  task automatic pair_reset_in_wait(int port);
    int other;
    other = 1 - port;
    pair_traffic_start();
    tick(200);
    hold_notice_to[other] = 1;
    pair_reset_assert(port);
    tick(3);
    pair_reset_release(port);
    wait_notices("reset in a wait", notices_seen[port] + 3, port);
    tick(20);
    if (!handshake_on[port])
      fail("reset in a wait: the endpoint did not wait for the other endpoint");
    pair_reset_assert(other);
    tick(5);
    hold_notice_to[other] = 0;
    pair_reset_release(other);
    wait_handshake("reset in a wait", port);
    wait_handshake("reset in a wait", other);
    tick(200);
    pair_traffic_stop("reset in a wait");
  endtask

  // Both endpoints are reset together in mid-traffic, so each takes the other's NOTICE and answers it.
  task automatic pair_reset_both();
    int notices [2];
    for (int p = 0; p < 2; p++)
      notices[p] = notices_seen[p];
    pair_traffic_start();
    tick(200);
    wait_open_both("reset of both");
    pair_reset_assert(0);
    pair_reset_assert(1);
    tick(6);
    pair_reset_release(0);
    pair_reset_release(1);
    for (int p = 0; p < 2; p++) begin
      wait_notices("reset of both", notices[p] + 3, p);
      wait_handshake("reset of both", p);
    end
    tick(200);
    pair_traffic_stop("reset of both");
  endtask

  // Remote atomics of the controller's sockets into the endpoint, and 128-beat reads of each endpoint
  // from the other's slice.
  task automatic pair_rates(string where);
    real atomics;
    real forward;
    real back;
    int start;
    int first;
    atomic_stream(where, 1, 256, atomics);
    start = r_handshakes;
    first = -1;
    axi_read(4'd7, address_of(int'(pair_socket), 0, 0), 8'd127, 3'd5, BURST_INCR);
    while (r_handshakes < start + 128 && axi_pending() != 0) begin
      @(posedge clk);
      if (first < 0 && r_handshakes > start)
        first = now;
    end
    forward = (first >= 0) ? 127.0 / real'(now - first) : 0.0;
    drain(where);
    peer_r_first = -1;
    peer_r_last = -1;
    peer_read(4'd15, int'(own_socket), 0, 8'd127);
    drain(where);
    back = (peer_r_last > peer_r_first && peer_r_first >= 0) ? 127.0 / real'(peer_r_last - peer_r_first) : 0.0;
    $display("two endpoints, %s: %.3f remote atomics per cycle, reads %.3f beats per cycle to the second endpoint and %.3f back",
             where, atomics, forward, back);
    if (atomics < 0.9 || forward < 0.9 || back < 0.9)
      fail($sformatf("%s: link throughput below 0.9 per cycle", where));
  endtask

  task automatic run_reset_peer();
    if (!PAIR) begin
      fail("+test=reset_peer runs in the two-endpoint bench rme_tb_pair");
      return;
    end
    pair_power_up(2'd1, 2'd2);
    fill_words(0, 320);
    for (int word = 0; word < 320; word++) begin
      peer_write(4'(8 + word % 4), int'(pair_socket), word, random_data(STREAM_DATA), '1);
      while (peer_pending() > 32)
        @(posedge clk);
    end
    drain("fill");
    pair_rates("before the resets");
    pair_reset_in_traffic(0, 20);
    pair_rates("after a reset of the endpoint");
    pair_reset_in_traffic(1, 20);
    pair_rates("after a reset of the second endpoint");
    pair_second_reset(0);
    pair_second_reset(1);
    pair_reset_in_wait(0);
    pair_reset_in_wait(1);
    pair_reset_both();
    pair_rates("after the resets");
    read_back(0, 256);
    for (int word = 0; word < 256; word += 8) begin
      peer_read(4'(word / 8 % 8), int'(pair_socket), word, 8'd7);
      axi_read(4'(word / 8 % 8), address_of(int'(pair_socket), word, 0), 8'd7, 3'd5, BURST_INCR);
    end
    drain("read-back");
    peer_csr_check(CSR_STATUS, 32'd3, 32'd3);
    $display("two endpoints: %0d and %0d beats ended in an error status at the endpoint's and the second endpoint's masters",
             error_beats, peer_error_beats);
  endtask

  // REGISTER RESET ALONE
  bit csr_traffic_on = 0;
  bit csr_traffic_done = 0;

  task automatic csr_traffic();
    csr_traffic_done = 0;
    while (csr_traffic_on) begin
      csr_write(CSR_CTRL, ctrl_value(1));
      csr_check(CSR_ID, ID_VALUE);
    end
    csr_traffic_done = 1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_reset_on = 1;
    tick(cycles);
    reg_reset_on = 0;
  endtask

  // SOCKET_ID keeps its value through a register reset, so CTRL reads it with ENABLE cleared.
  task automatic run_reset_reg();
    csr_result_t result;
    int previous;
    int longest;
    int run;
    power_up(2'd2);
    fill_words(0, 256);
    drain("fill");

    remote_traffic_on = 1;
    fork
      remote_traffic(0, 128, 90);
    join_none
    for (int i = 0; i < 16; i++)
      axi_random_op(128, 128, 1);

    // reset during a CSR write whose response is held, with AXI responses still in flight
    csr_traffic_on = 1;
    fork
      csr_traffic();
    join_none
    while (aw_queue.size() != 0 || w_queue.size() != 0 || ar_queue.size() != 0)
      @(posedge clk);
    tick(7);
    csr_traffic_on = 0;
    while (!csr_traffic_done)
      @(posedge clk);
    csr_ready_hold = 1;
    csr_queue.push_back('{write: 1'b1, addr: CSR_CTRL, data: ctrl_value(1)});
    while (!csr_busy)
      @(posedge clk);
    tick(6);
    reg_reset_on = 1;
    tick(20);
    csr_ready_hold = 0;
    if (csr_busy || csr_results.size() != 1 || !csr_results[0].aborted)
      fail("the CSR write in flight was not abandoned at register reset");
    csr_results.delete();
    csr_queue.push_back('{write: 1'b0, addr: CSR_ID, data: 32'd0});
    reg_reset_on = 0;
    previous = now;
    while (csr_results.size() == 0 && now < previous + 100)
      @(posedge clk);
    if (csr_results.size() == 0)
      fail("no CSR access completed after register reset");
    else begin
      result = csr_results.pop_front();
      $display("register reset: CSR read taken after %0d reg_clk cycles of waiting", result.accept_delay);
      if (result.resp != RESP_OKAY || result.data != ID_VALUE)
        fail($sformatf("first CSR read after register reset: resp %0d data %h", result.resp, result.data));
      if (result.accept_delay > 4)
        fail("the first CSR access after register reset waited more than 4 reg_clk cycles");
    end
    csr_check(CSR_CTRL, ctrl_value(0));

    // AXI requests wait for CTRL.ENABLE
    previous = ar_handshakes;
    axi_read(4'd5, address_of(int'(own_socket), 200, 0), 8'd0, 3'd5, BURST_INCR);
    tick(30);
    if (ar_handshakes != previous)
      fail("an AXI read was taken while CTRL.ENABLE was 0");
    csr_write(CSR_CTRL, ctrl_value(1));
    stop_traffic();
    drain("after register reset");

    // a one-cycle pulse still resets the register block, for at least two reg_clk edges
    reg_reset_pulse(1);
    longest = 0;
    run = 0;
    repeat (30) begin
      @(posedge clk);
      if (reg_phase) begin
        run = (!csr_awready && !csr_wready && !csr_arready) ? run + 1 : 0;
        longest = (run > longest) ? run : longest;
      end
    end
    $display("register reset of one cycle: CSR port not ready for %0d reg_clk edges", longest);
    if (longest < 2)
      fail($sformatf("after a one-cycle register reset the CSR port was not ready for only %0d reg_clk edges", longest));
    csr_queue.push_back('{write: 1'b0, addr: CSR_CTRL, data: 32'd0});
    previous = now;
    while (csr_results.size() == 0 && now < previous + 200)
      @(posedge clk);
    if (csr_results.size() == 0 || csr_results[0].aborted || csr_results[0].data != ctrl_value(0))
      fail("CTRL.ENABLE was not cleared, or SOCKET_ID not kept, by a one-cycle register reset");
    csr_results.delete();
    csr_write(CSR_CTRL, ctrl_value(1));
    drain("after short register reset");

    // reset during core traffic alone
    remote_traffic_on = 1;
    fork
      remote_traffic(0, 128, 90);
    join_none
    for (int i = 0; i < 16; i++)
      axi_random_op(128, 128, 1);
    while (aw_queue.size() != 0 || w_queue.size() != 0 || ar_queue.size() != 0)
      @(posedge clk);
    reg_reset_pulse(12);
    tick(4);
    csr_check(CSR_CTRL, ctrl_value(0));
    csr_write(CSR_CTRL, ctrl_value(1));
    tick(100);
    stop_traffic();
    drain("after second register reset");
    read_back(0, 256);
    reg_release_timing();
  endtask

  // After the rise of reg_rst_n at the pin the CSR readies rise at the fifth reg_clk edge, which is the
  // 9th or 10th clk edge depending on the phase, for a pulse of any length.
  task automatic reg_release_timing();
    for (int length = 1; length <= 4; length++)
      for (int phase = 0; phase < 2; phase++) begin
        while (reg_phase !== 1'(phase))
          tick(1);
        reg_reset_pulse(length);
        tick(24);
        $display("register reset of %0d cycles released at reg_phase %0d: CSR port ready at clk edge %0d, reg_clk edge %0d",
                 length, reg_rise_phase, csr_ready_cycle - reg_rise_cycle, csr_ready_edges);
        if (csr_ready_cycle < 0 || csr_ready_edges != 5 || !(csr_ready_cycle - reg_rise_cycle inside {9, 10}))
          fail($sformatf("register reset of %0d cycles: the CSR port became ready at clk edge %0d and reg_clk edge %0d after the release, expected the fifth reg_clk edge",
                         length, csr_ready_cycle - reg_rise_cycle, csr_ready_edges));
        csr_write(CSR_CTRL, ctrl_value(1));
      end
  endtask

  // ERRORS
  task automatic run_errors();
    int other;
    int rejects;
    int requests;
    logic [31:0] value;
    logic [255:0] bus;
    power_up(2'd2);
    other = (int'(own_socket) + 2) % SOCKETS;
    fill_words(0, 64);
    drain("fill");

    // requests that the bank rejects
    rejects = 0;
    for (int op = 10; op < 16; op++) begin
      remote_issue(CMD_ATOMIC, 4'(op), 2'd2, 5'd8, 5 + op, 32'h0000_0F00, random_data(STREAM_TEST), 0, 0);
      rejects++;
    end
    remote_issue(CMD_ATOMIC, OP_ADD, 2'd1, 5'd1, 30, 32'h0000_0006, random_data(STREAM_TEST), 0, 0);
    remote_issue(CMD_ATOMIC, OP_CAS, 2'd3, 5'd4, 31, 32'h0000_FFFF, random_data(STREAM_TEST), 0, 0);
    rejects += 2;
    drain("bank rejects");
    csr_check(CSR_ERRORS, 32'(rejects));

    // AXI requests wait for CTRL.ENABLE
    csr_write(CSR_CTRL, ctrl_value(0));
    value = ar_handshakes + aw_handshakes;
    axi_read(4'd1, address_of(int'(own_socket), 40, 0), 8'd0, 3'd5, BURST_INCR);
    stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'd1, address_of(int'(own_socket), 41, 0), 8'd0, 3'd5, BURST_INCR);
    tick(30);
    if (ar_handshakes + aw_handshakes != value)
      fail("an AXI request was taken while CTRL.ENABLE was 0");
    csr_write(CSR_CTRL, ctrl_value(1));
    drain("enable");

    // decode errors
    axi_read(4'd2, 32'h0002_0000 | address_of(int'(own_socket), 6, 0), 8'd0, 3'd5, BURST_INCR);
    axi_read(4'd3, 32'h8000_0000 | address_of(int'(own_socket), 8, 0), 8'd3, 3'd5, BURST_INCR);
    stage_beat(random_data(STREAM_TEST), '1);
    stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'd4, 32'h0100_0000 | address_of(int'(own_socket), 10, 0), 8'd1, 3'd5, BURST_INCR);
    axi_atomic(4'd12, AWATOP_LOAD, 32'h0004_0000 | address_of(int'(own_socket), 12, 0), 3'd3,
               random_data(STREAM_TEST), 32'h0000_00FF);
    drain("decode errors");

    // FIXED and WRAP bursts
    requests = dut_requests;
    axi_read(4'd5, address_of(int'(own_socket), 14, 0), 8'd3, 3'd5, BURST_FIXED);
    axi_read(4'd6, address_of(int'(own_socket), 16, 0), 8'd3, 3'd5, BURST_WRAP);
    axi_read(4'd6, address_of(other, 16, 0), 8'd1, 3'd5, BURST_FIXED);
    for (int i = 0; i < 2; i++)
      stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'd7, address_of(int'(own_socket), 20, 0), 8'd1, 3'd5, BURST_FIXED);
    for (int i = 0; i < 4; i++)
      stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'd7, address_of(int'(own_socket), 24, 0), 8'd3, 3'd5, BURST_WRAP);
    for (int i = 0; i < 2; i++)
      stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'd8, address_of(other, 24, 0), 8'd1, 3'd5, BURST_WRAP);
    drain("FIXED and WRAP");

    // atomics that the link rejects
    bus = random_data(STREAM_TEST);
    axi_atomic(4'd12, 6'b011000, address_of(int'(own_socket), 32, 0), 3'd2, bus, 32'h0000_000F);
    axi_atomic(4'd13, 6'b101000, address_of(int'(own_socket), 33, 0), 3'd2, bus, 32'h0000_000F);
    axi_atomic(4'd14, AWATOP_STORE, address_of(int'(own_socket), 34, 0), 3'd2, bus, 32'h0000_000F, 8'd1);
    axi_atomic(4'd15, AWATOP_LOAD | 6'(OP_UMAX), address_of(int'(own_socket), 35, 2), 3'd2, bus, 32'h0000_003C);
    drain("rejected atomics 1");
    axi_atomic(4'd12, AWATOP_LOAD, address_of(int'(own_socket), 36, 0), 3'd4, bus, 32'h0000_FFFF);
    axi_atomic(4'd13, AWATOP_COMPARE, address_of(int'(own_socket), 37, 0), 3'd0, bus, 32'h0000_0001);
    axi_atomic(4'd14, AWATOP_COMPARE, address_of(int'(own_socket), 38, 0), 3'd5, bus, 32'hFFFF_FFFF);
    axi_atomic(4'd15, AWATOP_SWAP, address_of(int'(own_socket), 39, 4), 3'd3, bus, 32'h0000_0FF0);
    drain("rejected atomics 2");
    axi_atomic(4'd12, 6'b101000, address_of(other, 33, 0), 3'd2, bus, 32'h0000_000F);
    axi_atomic(4'd13, AWATOP_SWAP, address_of(other, 39, 4), 3'd3, bus, 32'h0000_0FF0);
    drain("rejected atomics to another socket");
    if (dut_requests != requests)
      fail($sformatf("%0d rejected requests left on the link", dut_requests - requests));
    axi_read(4'd1, address_of(other, 16, 0), 8'd0, 3'd5, BURST_INCR);
    axi_read(4'd1, address_of(other, 24, 0), 8'd1, 3'd5, BURST_INCR);
    axi_read(4'd1, address_of(other, 33, 0), 8'd0, 3'd5, BURST_INCR);
    axi_read(4'd1, address_of(other, 39, 0), 8'd0, 3'd5, BURST_INCR);
    read_back(0, 64);

    // CSR map
    csr_read_unmapped(8'h0C);
    csr_read_unmapped(8'h20);
    csr_read_unmapped(8'h24);
    csr_read_unmapped(8'h80);
    csr_read_unmapped(8'hFC);
    csr_write(8'h0C, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(8'h20, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(8'hFC, 32'hFFFF_FFFF, RESP_SLVERR);
    csr_write(CSR_ID, 32'h0, RESP_OKAY);
    csr_write(CSR_STATUS, 32'h0, RESP_OKAY);
    csr_write(CSR_ERRORS, 32'h0, RESP_OKAY);
    csr_check(CSR_ID, ID_VALUE);
    csr_check(CSR_STATUS, 32'd3, 32'd3);
    csr_check(CSR_CTRL, ctrl_value(1));
    csr_read(CSR_ERRORS, value);
    if (value < 32'(rejects))
      fail($sformatf("ERRORS reads %0d after a write to it, at least %0d expected", value, rejects));
  endtask

  task automatic csr_read_unmapped(logic [7:0] addr);
    logic [31:0] value;
    csr_read(addr, value, RESP_SLVERR);
    if (value != 32'd0)
      fail($sformatf("unmapped CSR 0x%02h reads %h", addr, value));
  endtask

  // CREDITS WITHHELD
  task automatic run_credits();
    int previous;
    int words [$];
    power_up(2'd3);
    fill_words(0, 768);
    drain("fill");

    // responses held for 200 cycles at 0.9 remote atomics per cycle, lane L still moving
    remote_rate_num = 9;
    remote_rate_den = 10;
    for (int k = 0; k < 600; k++)
      words.push_back((k * 7 + 3) % 512);
    foreach (words[k])
      remote_random_atomic(words[k], 0, 1);
    measure_start();
    tick(60);
    hold_tx_credit[1] = 1;
    previous = r_handshakes + b_handshakes;
    for (int i = 0; i < 24; i++)
      axi_random_op(512, 128, 0);
    tick(200);
    $display("credits: %0d local responses while remote responses were held", r_handshakes + b_handshakes - previous);
    hold_tx_credit[1] = 0;
    drain("response credits held", 6000);
    if (measure_count != 600)
      fail($sformatf("%0d of 600 remote atomics answered", measure_count));
    remote_rate_num = 1;
    remote_rate_den = 1;

    // endpoint requests held for 200 cycles
    hold_tx_credit[0] = 1;
    for (int i = 0; i < 40; i++)
      axi_random_op(640, 128, 1);
    tick(200);
    hold_tx_credit[0] = 0;
    drain("request credits held");

    // both VCs held with mixed traffic
    remote_traffic_on = 1;
    axi_traffic_on = 1;
    fork
      remote_traffic(0, 256, 80);
      axi_traffic(512, 256, 1, 60);
    join_none
    tick(100);
    hold_tx_credit[0] = 1;
    hold_tx_credit[1] = 1;
    tick(200);
    hold_tx_credit[0] = 0;
    hold_tx_credit[1] = 0;
    tick(100);

    // AXI B and R held for 200 cycles
    bready_percent = 0;
    rready_percent = 0;
    tick(200);
    bready_percent = 100;
    rready_percent = 100;
    tick(100);

    // random returns and ready
    tx_credit_percent = 40;
    bready_percent = 50;
    rready_percent = 50;
    peer_latency_max = 20;
    tick(400);
    stop_traffic();
    drain("random credits");
    tx_credit_percent = 100;
    bready_percent = 100;
    rready_percent = 100;

    // CSR responses held
    csr_ready_hold = 1;
    fork
      begin
        tick(40);
        csr_ready_hold = 0;
      end
    join_none
    csr_check(CSR_ID, ID_VALUE);
    csr_check(CSR_CTRL, ctrl_value(1));
    read_back(0, 768);
  endtask

  // DESIGN-REVIEW CASES
  task automatic run_dr_cases();
    power_up(2'd1);
    fill_words(0, WORDS);
    drain("fill");
    dr1_sequences();
    dr2_lanes();
    dr4_bypass();
    dr5_port();
    dr6_strides();
    dr7_reads();
    starvation();
    dr8_reset();
    dr9_reset();
    read_back(0, WORDS);
  endtask

  // held requests behind an atomic, for every arrival cycle up to the write-back
  task automatic dr1_sequences();
    int word;
    for (int gap = 0; gap < 7; gap++) begin
      word = word_at(10 + gap, gap % 4);
      remote_atomic(OP_ADD, 2'd3, 5'd0, word, 256'd1);
      remote_read(word, gap);
      remote_atomic(OP_ADD, 2'd3, 5'd8, word, 256'd1 << 64);
      remote_write(word, random_data(STREAM_TEST), lane_strobes(4'b0101));
      remote_atomic(OP_SWAP, 2'd2, 5'd20, word, random_data(STREAM_TEST));
      remote_write(word, random_data(STREAM_TEST), 32'h00F0_0F00);
      remote_read(word);
      drain("DR-1 sequence");
    end

    // a request arriving while the entry is still valid, at every distance
    for (int gap = 0; gap < 7; gap++) begin
      word = word_at(40 + gap, 2);
      remote_atomic(OP_EOR, 2'd2, 5'd4, word, random_data(STREAM_TEST));
      remote_atomic(OP_UMAX, 2'd1, 5'd4, word, random_data(STREAM_TEST), gap);
      remote_read(word, gap);
      drain("DR-1 distance");
    end

    // held requests while the lane's output queue is full, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      hold_tx_credit[1] = 1;
      for (int i = 0; i < 24; i++)
        remote_random_atomic(word_at(60 + i, bank));
      word = word_at(90, bank);
      remote_atomic(OP_ADD, 2'd0, 5'd3, word, random_data(STREAM_TEST));
      remote_read(word);
      remote_atomic(OP_SMIN, 2'd2, 5'd12, word, random_data(STREAM_TEST));
      remote_write(word, random_data(STREAM_TEST), lane_strobes(4'b1111));
      remote_atomic(OP_SET, 2'd3, 5'd16, word, random_data(STREAM_TEST));
      tick(120);
      hold_tx_credit[1] = 0;
      drain("DR-1 full output queue");
    end

    // many requests held behind one word in every bank
    for (int bank = 0; bank < 4; bank++) begin
      word = word_at(120 + bank, bank);
      for (int i = 0; i < 20; i++)
        case (i % 5)
          0: remote_read(word);
          1: remote_write(word, random_data(STREAM_TEST), lane_strobes(4'b1001));
          2: remote_write(word, random_data(STREAM_TEST), random_word(STREAM_TEST));
          default: remote_random_atomic(word);
        endcase
    end
    drain("DR-1 deep holds");

    // held full-lane store that finds the port taken, in every bank
    for (int gap = 0; gap < 8; gap++) begin
      word = word_at(100 + gap, gap % 4);
      for (int i = 0; i < 6; i++)
        remote_random_atomic(word_at(110 + i, gap % 4));
      remote_atomic(OP_ADD, 2'd2, 5'd0, word, 256'd5);
      remote_write(word, random_data(STREAM_TEST), lane_strobes(4'b0011), gap / 2);
      remote_atomic(OP_ADD, 2'd2, 5'd0, word, 256'd7);
      remote_read(word);
      drain("DR-1 held store");
    end
  endtask

  // lane R held while one bank serves alternating local reads and remote atomics
  task automatic dr2_lanes();
    int previous;
    int word;
    hold_tx_credit[1] = 1;
    previous = r_handshakes;
    for (int i = 0; i < 16; i++) begin
      word = word_at(130 + i, 1);
      remote_random_atomic(word);
      axi_read(4'(i % 8), address_of(int'(own_socket), word_at(150 + i, 1), 0), 8'd0, 3'd5, BURST_INCR);
    end
    tick(150);
    $display("DR-2: %0d of 16 local reads returned while lane R was held", r_handshakes - previous);
    hold_tx_credit[1] = 0;
    drain("DR-2");
  endtask

  // the replayed atomic takes the bypassed word, not a younger write-back
  task automatic dr4_bypass();
    int word_w;
    int word_v;
    for (int gap = 0; gap < 4; gap++) begin
      word_w = word_at(170 + gap, 2);
      word_v = word_at(180 + gap, 2);
      remote_write(word_w, 256'd5, '1);
      remote_write(word_v, 256'd100, '1);
      drain("DR-4 set-up");
      remote_atomic(OP_ADD, 2'd3, 5'd0, word_w, 256'd1);
      remote_atomic(OP_ADD, 2'd3, 5'd0, word_v, 256'd1, gap % 2);
      remote_atomic(OP_ADD, 2'd3, 5'd0, word_w, 256'd1, gap / 2);
      remote_read(word_w);
      remote_read(word_v);
      drain("DR-4");
      if (model_word[key_of(own_socket, word_w)] != 256'd7 || model_word[key_of(own_socket, word_v)] != 256'd101)
        fail("DR-4: reference model does not hold 7 and 101");
    end
  endtask

  // a read of another row of the bank at every distance after an atomic
  task automatic dr5_port();
    for (int gap = 0; gap < 7; gap++) begin
      remote_random_atomic(word_at(200 + gap, 0));
      remote_read(word_at(210 + gap, 0), gap);
      drain("DR-5 remote");
      remote_random_atomic(word_at(220 + gap, 0));
      tick(gap);
      axi_read(4'd3, address_of(int'(own_socket), word_at(230 + gap, 0), 0), 8'd0, 3'd5, BURST_INCR);
      drain("DR-5 local");
    end
  endtask

  task automatic dr6_strides();
    real rate;
    atomic_stream("stride 8", 8, 128, rate);
    atomic_stream("stride 32", 32, 128, rate);
    atomic_stream("stride 256", 256, 128, rate);
    atomic_stream("stride 512", 512, 128, rate);
  endtask

  // remote reads at one flit per cycle
  task automatic dr7_reads();
    real rate;
    measure_start();
    for (int k = 0; k < 256; k++)
      remote_read((k * 5) % WORDS, 0, 1);
    drain("DR-7");
    rate = (measure_count > 1) ? real'(measure_count - 1) / real'(measure_last - measure_first) : 0.0;
    $display("remote reads at one flit per cycle: %.3f per cycle", rate);
    if (rate < 0.9)
      fail($sformatf("DR-7: remote reads sustain %.3f per cycle, below 0.9", rate));
  endtask

  // Three atomic chains in one bank take the SRAM port every cycle, while a full-lane store to a fourth
  // word of the bank waits behind an atomic to its own word.
  task automatic starvation();
    int busy [3];
    int target;
    int start;
    int previous;
    for (int i = 0; i < 3; i++)
      busy[i] = word_at(240 + i, 3);
    target = word_at(250, 3);

    // remote store
    measure_start();
    for (int k = 0; k < 30; k++)
      remote_random_atomic(busy[k % 3]);
    remote_atomic(OP_ADD, 2'd3, 5'd0, target, 256'd1);
    remote_issue(CMD_WRITE, 4'd0, 2'd0, 5'd0, target, lane_strobes(4'b0110), random_data(STREAM_TEST), 0, 1);
    for (int k = 0; k < 300; k++)
      remote_random_atomic(busy[k % 3]);
    start = now;
    while (measure_count == 0 && now < start + 800)
      @(posedge clk);
    $display("starvation: remote full-lane store answered with %0d atomics still queued", remote_queue.size());
    if (measure_count == 0 || remote_queue.size() == 0)
      fail("starvation: the remote full-lane store waited until the atomics ran out");
    drain("starvation remote");

    // local store
    for (int k = 0; k < 300; k++)
      remote_random_atomic(busy[k % 3]);
    tick(30);
    previous = b_handshakes;
    start = now;
    axi_atomic(4'd12, AWATOP_STORE, address_of(int'(own_socket), target, 0), 3'd3, 256'd1, 32'h0000_00FF);
    stage_beat(random_data(STREAM_TEST), lane_strobes(4'b1010));
    axi_write(4'd6, address_of(int'(own_socket), target, 0), 8'd0, 3'd5, BURST_INCR);
    while (b_handshakes < previous + 2 && now < start + 800)
      @(posedge clk);
    $display("starvation: local full-lane store completed after %0d cycles, %0d atomics still queued",
             now - start, remote_queue.size());
    if (b_handshakes < previous + 2 || remote_queue.size() == 0)
      fail("starvation: the local full-lane store waited until the atomics ran out");
    drain("starvation local");
  endtask

  task automatic dr8_reset();
    remote_traffic_on = 1;
    axi_traffic_on = 1;
    fork
      remote_traffic(256, 128, 100);
      axi_traffic(384, 128, 1, 80);
    join_none
    tick(120);
    core_reset_in_traffic(12, 600);
    tick(150);
    stop_traffic();
    drain("DR-8");
    exact_transmit_credits(640);
  endtask

  // core reset during a CSR write; reg_clk keeps dividing
  task automatic dr9_reset();
    core_reset_on = 1;
    tick(3);
    csr_write(CSR_CTRL, {26'd0, 2'(own_socket + 1), 3'd0, 1'b1});
    csr_check(CSR_CTRL, {26'd0, 2'(own_socket + 1), 3'd0, 1'b1});
    csr_write(CSR_CTRL, ctrl_value(1));
    tick(4);
    core_reset_on = 0;
    wait_link_up("DR-9");
    csr_check(CSR_CTRL, ctrl_value(1));
    csr_check(CSR_STATUS, 32'd3, 32'd3);
  endtask

  // RANDOM MIX
  task automatic run_random();
    power_up(2'd2);
    fill_words(0, 192);
    drain("fill");
    peer_latency_min = 1;
    peer_latency_max = 24;
    tx_credit_percent = 80;
    bready_percent = 80;
    rready_percent = 70;
    remote_rate_num = 3;
    remote_rate_den = 4;
    remote_traffic_on = 1;
    axi_traffic_on = 1;
    fork
      remote_traffic(0, 192, 70);
      axi_traffic(64, 128, 1, 60);
    join_none
    tick(2500);

    stop_traffic();
    drain("random", 6000);

    // one burst of 128 beats, a whole 4 KB page
    for (int n = 0; n < 128; n++)
      stage_beat(random_data(STREAM_TEST), '1);
    axi_write(4'd9, address_of(int'(own_socket), 256, 0), 8'd127, 3'd5, BURST_INCR);
    drain("long burst");
    axi_read(4'd10, address_of(int'(own_socket), 256, 0), 8'd127, 3'd5, BURST_INCR);
    drain("long burst");
    tx_credit_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    remote_rate_num = 1;
    remote_rate_den = 1;
    read_back(0, 384);
    csr_check(CSR_LOCAL_REQS, 32'(local_requests));
    csr_check(CSR_REMOTE_REQS, 32'(remote_requests));
    csr_check(CSR_ATOMICS, 32'(atomic_requests));
    csr_check(CSR_ERRORS, 32'd0);
    $display("random: %0d local, %0d remote and %0d atomic requests counted by the endpoint", local_requests,
             remote_requests, atomic_requests);
  endtask

  // LOCK TABLE
  localparam int ESCAPE_FILLS [6] = '{0, 2, 4, 7, 10, 13};  // lane L writes ahead of the waiting atomic
  localparam int ESCAPE_LEADS [7] = '{0, 1, 3, 5, 7, 9, 11};  // cycles from those writes to the chain
  localparam int FILL_ID = 13;

  task automatic run_lock_table();
    power_up(2'd1);
    fill_words(0, 256);
    drain("fill");
    order_check_on = 1;
    for (int bank = 0; bank < 4; bank++)
      held_stores(bank);
    for (int bank = 0; bank < 4; bank++) begin
      full_table(bank);
      escape_hold(bank);
    end
    for (int bank = 0; bank < 4; bank++) begin
      foreach (ESCAPE_FILLS[f])
        foreach (ESCAPE_LEADS[l])
          escape_entry(bank, ESCAPE_FILLS[f], ESCAPE_LEADS[l]);
      escape_quiet(bank);
      escape_all(bank);
      held_churn(bank, 1);
      held_churn(bank, 2);
    end
    order_check_on = 0;
    $display("lock table: %0d request pairs checked for order within a bank", order_pairs);
    if (order_pairs < 1000)
      fail($sformatf("lock table: only %0d request pairs checked for order", order_pairs));
    read_back(0, 256);
  endtask

  // A full-lane store held behind a chain of atomics is never replayed. Once its word has no owner it
  // must be accepted before any later request of the bank, which the order check sees on the reads to
  // other words that follow. The chain length moves the store through the lock entries.
  task automatic held_stores(int bank);
    int word;
    for (int lead = 1; lead <= 9; lead++) begin
      word = word_at(20 + lead, bank);
      for (int i = 0; i < lead; i++)
        remote_random_atomic(word);
      remote_write(word, random_data(STREAM_TEST), lane_strobes(4'(1 + random_below(STREAM_TEST, 15))));
      for (int i = 0; i < 2; i++)
        remote_random_atomic(word);
      for (int i = 0; i < 24; i++)
        remote_read(word_at(40 + i, bank), 1);
      drain("held store");
    end
  endtask

  // With lane R's response credits withheld, a chain of remote atomics and stores to one word fills
  // every lock entry of the bank with held requests, while AXI reads go to other words of the bank.
  // Every entry is woken once the credits return.
  task automatic full_table(int bank);
    int word;
    word = word_at(70, bank);
    hold_tx_credit[1] = 1;
    for (int k = 0; k < 40; k++)
      if (k % 5 == 4)
        remote_write(word, random_data(STREAM_TEST), lane_strobes(4'(1 + random_below(STREAM_TEST, 15))));
      else
        remote_random_atomic(word);
    for (int id = 0; id < 12; id++) begin
      axi_read(4'(id), address_of(int'(own_socket), word_at(80 + id, bank), 0), 8'd0, 3'd5, BURST_INCR);
      tick(12);
    end
    tick(40);
    hold_tx_credit[1] = 0;
    drain("full lock table");
  endtask

  // Starvation escape. Lane R's response credits are withheld and reads to the other banks take up the
  // endpoint's response flits and the remote response queue. A short chain of remote atomics to one word
  // then fills the bank's lane R output queue, and the next held atomic cannot be accepted. The lock
  // table does not fill, so AXI reads to other words of the bank are accepted until that atomic has
  // waited 16 cycles, and none after that until the credits return. The chain fills the queue in about
  // 12 cycles, so reads issued 40 or more cycles after its start must wait for the credits. A read
  // issued in its first 12 cycles must complete during the hold, which shows that lane L was open.
  localparam int STALL_AFTER = 40;

  task automatic escape_hold(int bank);
    int word;
    int issued [12];
    int chain_start;
    int release_cycle;
    int stalled;
    int early;
    word = word_at(90, bank);
    for (int id = 0; id < 12; id++)
      r_done_cycle[id] = -1;

    hold_tx_credit[1] = 1;
    for (int k = 0; k < 20; k++)
      remote_read(word_at(100 + k, (bank + 1 + k % 3) % 4));
    tick(40);
    chain_start = now;
    for (int k = 0; k < 10; k++)
      remote_random_atomic(word);
    for (int id = 0; id < 12; id++) begin
      issued[id] = now;
      axi_read(4'(id), address_of(int'(own_socket), word_at(110 + id, bank), 0), 8'd0, 3'd5, BURST_INCR);
      tick(6);
    end
    tick(60);
    release_cycle = now;
    hold_tx_credit[1] = 0;
    drain("starvation escape");

    stalled = 0;
    early = 0;
    for (int id = 0; id < 12; id++) begin
      if (issued[id] < chain_start + 12 && r_done_cycle[id] < release_cycle)
        early++;
      if (issued[id] >= chain_start + STALL_AFTER) begin
        stalled++;
        if (r_done_cycle[id] < release_cycle)
          fail($sformatf("bank %0d: AXI read issued %0d cycles after the chain started completed while a held atomic waited",
                         bank, issued[id] - chain_start));
      end
    end
    $display("starvation escape, bank %0d: %0d early reads completed during the credit hold, %0d later ones were checked",
             bank, early, stalled);
    if (early == 0 || stalled == 0)
      fail($sformatf("starvation escape, bank %0d: the hold did not show the accept and stall phases", bank));
  endtask

  // Starvation escape with the waiting atomic in other lock entries. Single-byte AXI writes to a second
  // word of the bank are read-modify-writes that chain on lane L and take entries ahead of the remote
  // atomics, so their number and their lead over the chain move the waiting atomic through the table.
  // The waiting atomic must stop the bank for reads issued STALL_AFTER cycles into the chain. From then
  // on each lane L write left waits 16 cycles in turn before it is accepted, so their B responses come
  // at least 16 cycles apart until the credits return.
  task automatic watch_fills(int cycles, int from, inout int last, inout int close);
    repeat (cycles) begin
      @(posedge clk);
      if (b_done_cycle[FILL_ID] != last) begin
        if (last >= from && b_done_cycle[FILL_ID] < last + 16)
          close++;
        last = b_done_cycle[FILL_ID];
      end
    end
  endtask

  task automatic escape_entry(int bank, int fills, int lead);
    int word;
    int filler;
    int issued [12];
    int chain_start;
    int release_cycle;
    int last;
    int close;
    word = word_at(90, bank);
    filler = word_at(30, bank);
    for (int id = 0; id < 12; id++)
      r_done_cycle[id] = -1;

    hold_tx_credit[1] = 1;
    for (int k = 0; k < 20; k++)
      remote_read(word_at(100 + k, (bank + 1 + k % 3) % 4));
    tick(40);
    for (int k = 0; k < fills; k++) begin
      stage_beat(random_data(STREAM_TEST), 32'd1 << k);
      axi_write(4'(FILL_ID), address_of(int'(own_socket), filler, k), 8'd0, 3'd0, BURST_INCR);
    end
    tick(lead);
    chain_start = now;
    for (int k = 0; k < 8; k++)
      remote_random_atomic(word);
    last = -1;
    close = 0;
    for (int id = 0; id < 12; id++) begin
      issued[id] = now;
      axi_read(4'(id), address_of(int'(own_socket), word_at(110 + id, bank), 0), 8'd0, 3'd5, BURST_INCR);
      watch_fills(6, chain_start + STALL_AFTER, last, close);
    end
    watch_fills(60, chain_start + STALL_AFTER, last, close);
    release_cycle = now;
    hold_tx_credit[1] = 0;
    drain("starvation escape");

    for (int id = 0; id < 12; id++)
      if (issued[id] >= chain_start + STALL_AFTER && r_done_cycle[id] < release_cycle)
        fail($sformatf("bank %0d: AXI read issued %0d cycles after the chain started completed while a held atomic waited",
                       bank, issued[id] - chain_start));
    if (close > 0)
      fail($sformatf("bank %0d: %0d lane L writes completed less than 16 cycles after the one before while a held atomic waited",
                     bank, close));
  endtask

  // Lane L reads to the other banks pass through every reorder buffer entry while a held atomic waits
  // for lane R. The waiting bank accepts nothing, so each read must still return its own word.
  task automatic escape_quiet(int bank);
    hold_tx_credit[1] = 1;
    for (int k = 0; k < 20; k++)
      remote_read(word_at(100 + k, (bank + 1 + k % 3) % 4));
    tick(40);
    for (int k = 0; k < 8; k++)
      remote_random_atomic(word_at(90, bank));
    tick(STALL_AFTER);
    for (int k = 0; k < 128; k++) begin
      axi_read(4'(k % 12), address_of(int'(own_socket), word_at(k % 64, (bank + 1 + k % 3) % 4), 0), 8'd0, 3'd5,
               BURST_INCR);
      tick(1);
    end
    tick(20);
    hold_tx_credit[1] = 0;
    drain("starvation escape, lane L to other banks");
  endtask

  // Held atomics wait for lane R in every bank while four lane L reads queue behind them in each bank and
  // more reads to the target bank queue behind those. The returning credits reach the banks one cycle
  // apart, so all four answer their reads in the same few cycles and share the lane L grants, and the
  // lane L queue of the target bank stays full for some cycles.
  task automatic escape_all(int target);
    hold_tx_credit[1] = 1;
    for (int k = 0; k < 20; k++)
      remote_read(word_at(100 + k, k % 4));
    tick(40);
    for (int bank = 0; bank < 4; bank++)
      for (int k = 0; k < 5; k++)
        remote_random_atomic(word_at(90, bank));
    tick(STALL_AFTER);
    for (int k = 0; k < 32; k++)
      axi_read(4'(k % 12), address_of(int'(own_socket), word_at(k / 4, (k < 16) ? k % 4 : target), 0), 8'd0, 3'd5,
               BURST_INCR);
    tick(60);
    hold_tx_credit[1] = 0;
    drain("starvation escape in every bank");
  endtask

  // Remote atomic chains to one or two words keep the lock table full. AXI partial writes to other words
  // of the bank then find no free entry and must wait for one, while AXI reads of the bank take the port
  // between write-backs.
  task automatic held_churn(int bank, int words);
    for (int k = 0; k < 40; k++)
      remote_random_atomic(word_at(random_below(STREAM_TEST, words), bank));
    tick(12);
    for (int k = 0; k < 12; k++) begin
      stage_beat(random_data(STREAM_TEST), random_word(STREAM_TEST) | 32'h0000_0001);
      axi_write(4'd14, address_of(int'(own_socket), word_at(2 + k, bank), 0), 8'd0, 3'd5, BURST_INCR);
      axi_read(4'(k % 8), address_of(int'(own_socket), word_at(14 + k, bank), 0), 8'd0, 3'd5, BURST_INCR);
      tick(2);
    end
    drain("held churn");
  endtask

  // REORDER BUFFER STATUS
  // The link controller answers a quarter of the other sockets' words with SLVERR and a quarter with
  // DECERR. Reads take words 0 to 127 and writes words 128 to 255 of each socket, so the two streams
  // never meet on a word.
  localparam int ROB_LAP = 128;

  // beat kinds
  localparam int ROB_BANK = 0;             // OKAY from a bank
  localparam int ROB_PEER = 1;             // OKAY from a peer
  localparam int ROB_ADDRESS = 2;          // refused for its address
  localparam int ROB_FORMAT = 3;           // refused for its burst
  localparam int ROB_PEER_ERROR = 4;       // an error answered by a peer

  int rob_next = 0;                        // entry of the next beat while one stream runs alone

  task automatic fault_words();
    for (int socket = 0; socket < SOCKETS; socket++)
      if (socket != int'(own_socket))
        for (int word = 0; word < 512; word++)
          if (word % 4 == 1)
            peer_fault[key_of(socket, word)] = RESP_SLVERR;
          else if (word % 4 == 3)
            peer_fault[key_of(socket, word)] = RESP_DECERR;
  endtask

  function automatic logic [31:0] decode_error_address(logic [31:0] addr);
    return addr | (32'h0002_0000 << random_below(STREAM_TEST, 15));
  endfunction

  task automatic stage_beats(logic [7:0] len);
    for (int n = 0; n <= int'(len); n++)
      stage_beat(random_data(STREAM_TEST), (random_below(STREAM_TEST, 4) == 0) ? random_word(STREAM_TEST) : '1);
  endtask

  task automatic axi_wait(string where);
    int waited;
    waited = 0;
    while (axi_pending() != 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (axi_pending() != 0)
      fail($sformatf("%s: AXI transaction open after %0d cycles", where, waited));
  endtask

  // Beats of one stream issued alone take entries in issue order, so once a remote read has shown its
  // tag the entry of every later beat is known.
  task automatic rob_sync();
    axi_wait("reorder buffer sync");
    axi_read(4'd0, address_of((int'(own_socket) + 1) % SOCKETS, 0, 0), 8'd0, 3'd5, BURST_INCR);
    axi_wait("reorder buffer sync");
    rob_next = (endpoint_tag + 1) % ROB_LAP;
  endtask

  task automatic rob_beat(bit write, int kind, int step);
    int peer;
    int word;
    logic [31:0] addr;
    logic [1:0] burst;
    peer = (int'(own_socket) + 1 + step % 3) % SOCKETS;
    word = 4 * (step % 32) + 2 * (step / 32 % 2) + ((kind == ROB_PEER_ERROR) ? 1 : 0);
    addr = address_of((kind == ROB_BANK) ? int'(own_socket) : peer, word, 0);
    burst = BURST_INCR;
    if (kind == ROB_ADDRESS)
      addr = decode_error_address(addr);
    if (kind == ROB_FORMAT)
      burst = (step % 2 == 0) ? BURST_FIXED : BURST_WRAP;
    if (write) begin
      stage_beats(8'd0);
      axi_write(4'(step % 12), addr | 32'(128 << 5), 8'd0, 3'd5, burst);
    end else
      axi_read(4'(step % 12), addr, 8'd0, 3'd5, burst);
    while (axi_pending() > 32)
      @(posedge clk);
  endtask

  // One lap of OKAY beats, of refused beats or of peer errors, with the two OKAY and the two refused
  // kinds taking turns.
  task automatic rob_lap(bit write, int kind);
    for (int step = 0; step < ROB_LAP; step++)
      rob_beat(write, (kind == ROB_PEER_ERROR) ? kind : kind + step % 2, step);
    axi_wait("reorder buffer lap");
  endtask

  // An entry fails in lap b when bit b of its number is set, so every two entries one address bit
  // apart differ in some lap. The three kinds of failure take turns.
  task automatic rob_lap_bit(bit write, int bit_index);
    int entry;
    for (int step = 0; step < ROB_LAP; step++) begin
      entry = (rob_next + step) % ROB_LAP;
      if ((entry >> bit_index) % 2 == 1)
        rob_beat(write, ROB_ADDRESS + (entry + bit_index) % 3, step);
      else
        rob_beat(write, entry % 2, step);
    end
    axi_wait("reorder buffer lap");
  endtask

  // The store holds data in every entry before a lap of refused reads, which must still return zero.
  // The laps of refused beats follow OKAY from the peers, so no error waits at the fill port.
  task automatic rob_directed(bit write);
    rob_sync();
    rob_lap(write, ROB_BANK);
    rob_lap(write, ROB_ADDRESS);
    rob_lap(write, ROB_PEER_ERROR);
    rob_lap(write, ROB_BANK);
    rob_lap(write, ROB_ADDRESS);
    rob_lap(write, ROB_BANK);
    for (int b = 0; b < 7; b++)
      rob_lap_bit(write, b);
  endtask

  // One transaction at a time, so the return pointers reach every entry while it still waits for the
  // peer. Single writes end a burst in every entry. Two-beat writes whose first word fails put an
  // answered error on a beat that is not the last, in even and then in odd entries.
  task automatic rob_isolated();
    int peer;
    peer_latency_min = 8;
    peer_latency_max = 12;
    for (int k = 0; k < ROB_LAP; k++) begin
      peer = (int'(own_socket) + 1 + k % 3) % SOCKETS;
      stage_beats(8'd0);
      axi_write(4'(k % 12), address_of(peer, 128 + k, 0), 8'd0, 3'd5, BURST_INCR);
      axi_wait("single remote write");
    end
    for (int k = 0; k < ROB_LAP; k++) begin
      peer = (int'(own_socket) + 1 + k % 3) % SOCKETS;
      axi_read(4'(k % 12), address_of(peer, k, 0), 8'd0, 3'd5, BURST_INCR);
      axi_wait("single remote read");
    end
    for (int k = 0; k <= ROB_LAP; k++) begin
      peer = (int'(own_socket) + 1 + k % 3) % SOCKETS;
      if (k == ROB_LAP / 2) begin
        stage_beats(8'd0);
        axi_write(4'(k % 12), address_of(peer, 128, 0), 8'd0, 3'd5, BURST_INCR);
      end else begin
        stage_beats(8'd1);
        axi_write(4'(k % 12), address_of(peer, 129 + 2 * (k % 60), 0), 8'd1, 3'd5, BURST_INCR);
      end
      axi_wait("two-beat remote write");
    end
  endtask

  // FIXED, WRAP or a size above the bus
  task automatic format_error(output logic [1:0] burst, output logic [2:0] size, inout logic [7:0] len);
    burst = BURST_INCR;
    size = 3'd5;
    case (random_below(STREAM_TEST, 3))
      0: burst = BURST_FIXED;
      1: begin
        burst = BURST_WRAP;
        len = (len < 2) ? 8'd1 : 8'd3;
      end
      default: size = 3'(6 + random_below(STREAM_TEST, 2));
    endcase
  endtask

  // An atomic to word 256 and up, one in eight refused as big-endian.
  task automatic rob_atomic(int socket, output int beats);
    logic [3:0] op;
    logic [1:0] operand_size;
    logic [4:0] offset;
    logic [255:0] bus;
    logic [5:0] awatop;
    logic [3:0] id;
    int word;
    int key;
    beats = 0;
    id = 4'(12 + random_below(STREAM_TEST, 4));
    word = 256 + random_below(STREAM_TEST, (socket == int'(own_socket)) ? 64 : 256);
    key = key_of(socket, word);
    if (axi_outstanding(id) != 0 || !word_free(key, CHANNEL_AXI_WRITE, 1))
      return;
    random_atomic_operands(key, op, operand_size, offset, bus);
    if (op == OP_SWAP)
      awatop = AWATOP_SWAP;
    else if (op == OP_CAS)
      awatop = AWATOP_COMPARE;
    else
      awatop = {(random_below(STREAM_TEST, 2) == 1) ? 2'b10 : 2'b01, 1'b0, op[2:0]};
    if (random_below(STREAM_TEST, 8) == 0 && op < OP_SWAP)
      awatop[3] = 1'b1;
    axi_atomic(id, awatop, address_of(socket, word, int'(offset)), (op == OP_CAS) ? 3'(operand_size) + 3'd1 : 3'(operand_size),
               bus, operand_strobes(op, operand_size, offset));
    beats = 1;
  endtask

  // one random transaction of up to four beats; returns the beats issued
  task automatic rob_random_op(output int beats);
    int peer;
    int word;
    logic [7:0] len;
    logic [3:0] id;
    logic [2:0] size;
    logic [1:0] burst;
    logic [31:0] addr;
    peer = (int'(own_socket) + 1 + random_below(STREAM_TEST, 3)) % SOCKETS;
    len = 8'(random_below(STREAM_TEST, 4));
    id = 4'(random_below(STREAM_TEST, 12));
    word = random_below(STREAM_TEST, 125);
    case (random_below(STREAM_TEST, 12))
      0: axi_read(id, address_of(int'(own_socket), word, 0), len, 3'd5, BURST_INCR);
      1, 2: axi_read(id, address_of(peer, word, 0), len, 3'd5, BURST_INCR);
      3: axi_read(id, decode_error_address(address_of(peer, word, 0)), len, 3'd5, BURST_INCR);
      4: begin
        format_error(burst, size, len);
        addr = address_of((random_below(STREAM_TEST, 2) == 0) ? peer : int'(own_socket), word, 0);
        if (random_below(STREAM_TEST, 4) == 0)
          addr = decode_error_address(addr);
        axi_read(id, addr, len, size, burst);
      end
      5: begin
        stage_beats(len);
        axi_write(id, address_of(int'(own_socket), 128 + word, 0), len, 3'd5, BURST_INCR);
      end
      6, 7: begin
        stage_beats(len);
        axi_write(id, address_of(peer, 128 + word, 0), len, 3'd5, BURST_INCR);
      end
      8: begin
        stage_beats(len);
        axi_write(id, decode_error_address(address_of(peer, 128 + word, 0)), len, 3'd5, BURST_INCR);
      end
      9: begin
        format_error(burst, size, len);
        stage_beats(len);
        axi_write(id, address_of((random_below(STREAM_TEST, 2) == 0) ? peer : int'(own_socket), 128 + word, 0), len, size,
                  burst);
      end
      10: begin
        rob_atomic(peer, beats);
        return;
      end
      default: begin
        rob_atomic(int'(own_socket), beats);
        return;
      end
    endcase
    beats = int'(len) + 1;
  endtask

  task automatic rob_random(string name, int laps, int open_limit);
    int beats;
    int issued;
    issued = 0;
    while (issued < laps * ROB_LAP) begin
      while (axi_pending() > open_limit)
        @(posedge clk);
      rob_random_op(beats);
      issued += beats;
      @(posedge clk);
    end
    drain(name, 8000);
  endtask

  // Bursts of many lengths, each ending with RLAST, and long bursts refused at issue.
  task automatic burst_lengths();
    int lengths [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 31, 32, 63, 64, 127, 128, 200, 255};
    int peer;
    logic [2:0] size;
    peer = (int'(own_socket) + 1) % SOCKETS;
    foreach (lengths[i]) begin
      size = (lengths[i] < 128) ? 3'd5 : 3'd4;
      axi_read(4'(i % 12), address_of((i % 2 == 0) ? int'(own_socket) : peer, 0, 0), 8'(lengths[i]), size, BURST_INCR);
      stage_beats(8'(lengths[i]));
      axi_write(4'(i % 12), address_of((i % 2 == 1) ? int'(own_socket) : peer, 128, 0), 8'(lengths[i]), size, BURST_INCR);
      if (i % 4 == 3)
        drain("burst lengths");
    end
    axi_read(4'd3, address_of(int'(own_socket), 0, 0), 8'd255, 3'd5, BURST_FIXED);
    stage_beats(8'd255);
    axi_write(4'd4, address_of(peer, 128, 0), 8'd255, 3'd5, BURST_FIXED);
    drain("burst lengths");
  endtask

  task automatic run_rob_status();
    power_up(2'd1);
    fill_words(0, 512);
    drain("fill");
    fault_words();
    rob_directed(0);
    rob_directed(1);
    rob_isolated();

    // few open, then the buffer full behind slow peers and a slow master
    peer_latency_min = 2;
    peer_latency_max = 30;
    rob_random("reorder buffer, few open", 8, 6);
    rob_random("reorder buffer, some open", 8, 40);
    peer_latency_min = 10;
    peer_latency_max = 60;
    bready_percent = 60;
    rready_percent = 60;
    rob_random("reorder buffer, full", 8, 200);
    bready_percent = 100;
    rready_percent = 100;
    peer_latency_min = 2;
    peer_latency_max = 2;
    burst_lengths();

    // what was written, on every socket
    for (int socket = 0; socket < SOCKETS; socket++)
      for (int word = 128; word < 256; word += 8)
        axi_read(4'(word / 8 % 12), address_of(socket, word, 0), 8'd7, 3'd5, BURST_INCR);
    drain("read-back");
    read_back(0, 512);
    csr_check(CSR_ERRORS, 32'd0);
    $display("reorder buffer: %0d R beats and B responses with an error status checked", error_beats);
  endtask

  // ATOMIC VECTORS
  localparam int MAX_VECTORS = 1024;
  logic [255:0] vector_words [4 * MAX_VECTORS + 1];

  task automatic run_vector_file(string file);
    int count;
    logic [255:0] control;
    logic [3:0] op;
    logic [1:0] size;
    logic [4:0] offset;
    logic [5:0] awatop;
    int word;

    for (int i = 0; i < 4 * MAX_VECTORS + 1; i++)
      vector_words[i] = '0;
    $readmemh(file, vector_words);
    count = -1;
    for (int v = 0; v <= MAX_VECTORS && count < 0; v++)
      if (vector_words[4 * v][255] === 1'b1)
        count = v;
    if (count <= 0) begin
      fail($sformatf("%s holds no vectors or no terminator", file));
      return;
    end

    // the reference model against the file
    for (int v = 0; v < count; v++) begin
      control = vector_words[4 * v];
      op = control[3:0];
      size = control[5:4];
      offset = control[12:8];
      if (atomic_update(op, size, offset, vector_words[4 * v + 1], vector_words[4 * v + 2]) !== vector_words[4 * v + 3])
        fail($sformatf("%s vector %0d: reference model disagrees with the expected word", file, v));
    end

    // as remote atomics
    for (int v = 0; v < count; v++) begin
      control = vector_words[4 * v];
      word = (v * 3) % WORDS;
      remote_write(word, vector_words[4 * v + 1], '1);
      remote_atomic(control[3:0], control[5:4], control[12:8], word, vector_words[4 * v + 2]);
      remote_read(word);
      keep_fed(96);
      if (v % 256 == 255)
        drain("vectors remote");
    end
    drain("vectors remote");

    // as AXI atomics, eight at a time on their own IDs
    for (int v = 0; v < count; v++) begin
      control = vector_words[4 * v];
      op = control[3:0];
      size = control[5:4];
      offset = control[12:8];
      word = (v * 5 + 1) % WORDS;
      if (op <= OP_CAS) begin
        stage_beat(vector_words[4 * v + 1], '1);
        axi_write(4'd0, address_of(int'(own_socket), word, 0), 8'd0, 3'd5, BURST_INCR);
        if (op == OP_SWAP)
          awatop = AWATOP_SWAP;
        else if (op == OP_CAS)
          awatop = AWATOP_COMPARE;
        else
          awatop = {(v % 4 == 3) ? 2'b01 : 2'b10, 1'b0, op[2:0]};
        axi_atomic(4'(8 + v % 8), awatop, address_of(int'(own_socket), word, int'(offset)),
                   (op == OP_CAS) ? 3'(size) + 3'd1 : 3'(size), vector_words[4 * v + 2], operand_strobes(op, size, offset));
      end
      if (v % 8 == 7 || v == count - 1) begin
        drain("vectors AXI");
        for (int u = v - (v % 8); u <= v; u++)
          axi_read(4'd1, address_of(int'(own_socket), (u * 5 + 1) % WORDS, 0), 8'd0, 3'd5, BURST_INCR);
      end
    end
    drain("vectors AXI");
    $display("%s: %0d vectors run as remote and as AXI atomics", file, count);
  endtask

  task automatic run_vectors();
    power_up(2'd3);
    run_vector_file("tests/cases/atomic_vectors.hex");
    run_vector_file("tests/cases/atomic_directed.hex");
  endtask

  // TEST SELECTION
  // +test takes one name or several separated by commas, run in that order. One process per test keeps
  // each compiled coroutine small.
  string test_list [$];
  int test_turn = 0;

  function automatic void split_tests();
    string name;
    name = "";
    for (int i = 0; i < test.len(); i++)
      if (test[i] == ",") begin
        test_list.push_back(name);
        name = "";
      end else
        name = {name, string'(test[i])};
    test_list.push_back(name);
  endfunction

  function automatic int turn_of(string name);
    foreach (test_list[i])
      if (test_list[i] == name)
        return i;
    return -1;
  endfunction

  task automatic take_turn(int turn);
    while (test_turn != turn)
      @(posedge clk);
    turn_start = now;
  endtask

  task automatic conclude();
    drain("end of test");
    $display("test %s: %0d cycles, %0d remote responses, %0d endpoint requests, %0d AXI beats read",
             test_list[test_turn], now - turn_start, remote_responses, dut_requests, r_handshakes);
    test_turn++;
    if (test_turn >= test_list.size())
      finish_bench();
  endtask

  initial begin
    tick(1);
    split_tests();
    foreach (test_list[i])
      if (!(test_list[i] inside {"workload", "chain", "latency", "reset_core", "reset_reg", "errors", "credits", "dr_cases", "random", "vectors", "lock_table", "rob_status", "reset_stale", "reset_peer",
                                  "sweep_sockets", "wrong_source", "reset_pulse"})) begin
        fail($sformatf("unknown test %s", test_list[i]));
        finish_bench();
      end
  end

  // UNKNOWN OUTPUT INJECTION
  // +inject_unknown=N drives axi_bvalid unknown N cycles after the bench is
  // armed, so that the check on control outputs can be seen to fail.
  initial begin
    int inject_cycles;
    if ($value$plusargs("inject_unknown=%d", inject_cycles)) begin
      wait (bench_armed);
      tick(inject_cycles);
      force axi_bvalid = 1'bx;
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("workload");
    if (turn >= 0) begin
      take_turn(turn);
      run_workload();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("chain");
    if (turn >= 0) begin
      take_turn(turn);
      run_chain();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("latency");
    if (turn >= 0) begin
      take_turn(turn);
      run_latency();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("reset_core");
    if (turn >= 0) begin
      take_turn(turn);
      run_reset_core();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("reset_reg");
    if (turn >= 0) begin
      take_turn(turn);
      run_reset_reg();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("errors");
    if (turn >= 0) begin
      take_turn(turn);
      run_errors();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("credits");
    if (turn >= 0) begin
      take_turn(turn);
      run_credits();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("dr_cases");
    if (turn >= 0) begin
      take_turn(turn);
      run_dr_cases();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("random");
    if (turn >= 0) begin
      take_turn(turn);
      run_random();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("vectors");
    if (turn >= 0) begin
      take_turn(turn);
      run_vectors();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("lock_table");
    if (turn >= 0) begin
      take_turn(turn);
      run_lock_table();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("rob_status");
    if (turn >= 0) begin
      take_turn(turn);
      run_rob_status();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("reset_stale");
    if (turn >= 0) begin
      take_turn(turn);
      run_reset_stale();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("reset_peer");
    if (turn >= 0) begin
      take_turn(turn);
      run_reset_peer();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("sweep_sockets");
    if (turn >= 0) begin
      take_turn(turn);
      run_sweep_sockets();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("wrong_source");
    if (turn >= 0) begin
      take_turn(turn);
      run_wrong_source();
      conclude();
    end
  end

  initial begin
    int turn;
    tick(2);
    turn = turn_of("reset_pulse");
    if (turn >= 0) begin
      take_turn(turn);
      run_reset_pulse();
      conclude();
    end
  end

endmodule

// Arkab-RME remote-memory endpoint: link partition, four banks and the crossbar spine.
module rme_top
  import rme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [23:0]         scan_in,
  output logic [23:0]         scan_out,

  // flit link
  input  logic                flit_rx_valid,
  input  logic                flit_rx_vc,
  input  logic [HDR_W-1:0]    flit_rx_hdr,
  input  logic [STRB_W-1:0]   flit_rx_strb,
  input  logic [DATA_W-1:0]   flit_rx_data,
  output logic [1:0]          flit_rx_credit,
  output logic                flit_tx_valid,
  output logic                flit_tx_vc,
  output logic [HDR_W-1:0]    flit_tx_hdr,
  output logic [STRB_W-1:0]   flit_tx_strb,
  output logic [DATA_W-1:0]   flit_tx_data,
  input  logic [1:0]          flit_tx_credit,
  output logic                flit_ready,

  // AXI5 slave
  input  logic [3:0]          axi_awid,
  input  logic [31:0]         axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,
  input  logic [5:0]          axi_awatop,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [DATA_W-1:0]   axi_wdata,
  input  logic [STRB_W-1:0]   axi_wstrb,
  input  logic                axi_wlast,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  output logic [3:0]          axi_bid,
  output logic [1:0]          axi_bresp,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  input  logic [3:0]          axi_arid,
  input  logic [31:0]         axi_araddr,
  input  logic [7:0]          axi_arlen,
  input  logic [2:0]          axi_arsize,
  input  logic [1:0]          axi_arburst,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  output logic [3:0]          axi_rid,
  output logic [DATA_W-1:0]   axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rlast,
  output logic                axi_rvalid,
  input  logic                axi_rready,

  // AXI4-Lite registers on reg_clk
  input  logic [7:0]          csr_awaddr,
  input  logic                csr_awvalid,
  output logic                csr_awready,
  input  logic [31:0]         csr_wdata,
  input  logic [3:0]          csr_wstrb,
  input  logic                csr_wvalid,
  output logic                csr_wready,
  output logic [1:0]          csr_bresp,
  output logic                csr_bvalid,
  input  logic                csr_bready,
  input  logic [7:0]          csr_araddr,
  input  logic                csr_arvalid,
  output logic                csr_arready,
  output logic [31:0]         csr_rdata,
  output logic [1:0]          csr_rresp,
  output logic                csr_rvalid,
  input  logic                csr_rready,
  output logic                reg_phase
);

  localparam int BANKS = 4;

  typedef struct packed {
    logic [ROW_W-1:0]  row;
    logic [1:0]        cmd;
    logic [3:0]        atop;
    logic [1:0]        size;
    logic [4:0]        offset;
    logic [TAG_W-1:0]  tag;
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
  } request_t;

  typedef struct packed {
    logic [1:0] bank;
    request_t   request;
  } ingress_t;

  typedef struct packed {
    logic [TAG_W-1:0]  tag;
    logic [1:0]        status;
    logic [DATA_W-1:0] data;
  } response_t;

  localparam int REQUEST_W = $bits(request_t);
  localparam int INGRESS_W = $bits(ingress_t);
  localparam int RESPONSE_W = $bits(response_t);

  // RESETS
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic reg_domain_rst_n;
  logic top_rst_n_q;
  logic link_rst_n_q;
  logic link_joint_rst_n_q;
  logic top_joint_rst_n_q;
  logic [BANKS-1:0] bank_rst_n_q;
  logic reg_clk;

  rme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rme_reset_sync u_reg_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_sync_n)
  );

  // One flop per partition and one for the top's own logic, so that every
  // level leaves reset on the same edge.
  always_ff @(posedge clk) begin
    top_rst_n_q <= core_rst_sync_n;
    link_rst_n_q <= core_rst_sync_n;
    link_joint_rst_n_q <= core_rst_sync_n | reg_rst_sync_n;
    top_joint_rst_n_q <= core_rst_sync_n | reg_rst_sync_n;
    bank_rst_n_q[0] <= core_rst_sync_n;
    bank_rst_n_q[1] <= core_rst_sync_n;
    bank_rst_n_q[2] <= core_rst_sync_n;
    bank_rst_n_q[3] <= core_rst_sync_n;
  end

  // CLOCK DIVIDER
  rme_clock_divider u_clock_divider (
    .clk              (clk),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_sync_n),
    .reg_rst_n        (reg_rst_sync_n),
    .reg_clk          (reg_clk),
    .reg_phase        (reg_phase),
    .reg_domain_rst_n (reg_domain_rst_n)
  );

  // LINK PARTITION
  logic                lreq_valid;
  logic [1:0]          lreq_bank;
  logic [ROW_W-1:0]    lreq_row;
  logic [1:0]          lreq_cmd;
  logic [3:0]          lreq_atop;
  logic [1:0]          lreq_size;
  logic [4:0]          lreq_offset;
  logic [TAG_W-1:0]    lreq_tag;
  logic [STRB_W-1:0]   lreq_strb;
  logic [DATA_W-1:0]   lreq_data;
  logic                lreq_credit;
  logic                rreq_valid;
  logic [1:0]          rreq_bank;
  logic [ROW_W-1:0]    rreq_row;
  logic [1:0]          rreq_cmd;
  logic [3:0]          rreq_atop;
  logic [1:0]          rreq_size;
  logic [4:0]          rreq_offset;
  logic [TAG_W-1:0]    rreq_tag;
  logic [STRB_W-1:0]   rreq_strb;
  logic [DATA_W-1:0]   rreq_data;
  logic                rreq_credit;
  logic                lrsp_valid;
  response_t           lrsp;
  logic                rrsp_valid;
  response_t           rrsp;
  logic                rrsp_credit;
  logic                cfg_enable;
  logic [1:0]          cfg_socket_id;

  rme_link u_link (
    .clk            (clk),
    .rst_n          (link_rst_n_q),
    .rst_joint_n    (link_joint_rst_n_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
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
    .lrsp_tag       (lrsp.tag),
    .lrsp_status    (lrsp.status),
    .lrsp_data      (lrsp.data),
    .rrsp_valid     (rrsp_valid),
    .rrsp_tag       (rrsp.tag),
    .rrsp_status    (rrsp.status),
    .rrsp_data      (rrsp.data),
    .rrsp_credit    (rrsp_credit)
  );

  // INGRESS QUEUES
  ingress_t lreq_entry;
  ingress_t rreq_entry;
  ingress_t head_l;
  ingress_t head_r;
  logic     head_l_valid;
  logic     head_r_valid;
  logic     pop_l;
  logic     pop_r;

  assign lreq_entry = '{
    bank: lreq_bank,
    request: '{
      row: lreq_row,
      cmd: lreq_cmd,
      atop: lreq_atop,
      size: lreq_size,
      offset: lreq_offset,
      tag: lreq_tag,
      strb: lreq_strb,
      data: lreq_data
    }
  };

  assign rreq_entry = '{
    bank: rreq_bank,
    request: '{
      row: rreq_row,
      cmd: rreq_cmd,
      atop: rreq_atop,
      size: rreq_size,
      offset: rreq_offset,
      tag: rreq_tag,
      strb: rreq_strb,
      data: rreq_data
    }
  };

  rme_ingress_queue #(.WIDTH(INGRESS_W)) u_ingress_l (
    .clk        (clk),
    .rst_n      (top_rst_n_q),
    .push       (lreq_valid),
    .push_data  (lreq_entry),
    .pop        (pop_l),
    .head_valid (head_l_valid),
    .head_data  (head_l),
    .credit     (lreq_credit)
  );

  rme_ingress_queue #(.WIDTH(INGRESS_W)) u_ingress_r (
    .clk        (clk),
    .rst_n      (top_rst_n_q),
    .push       (rreq_valid),
    .push_data  (rreq_entry),
    .pop        (pop_r),
    .head_valid (head_r_valid),
    .head_data  (head_r),
    .credit     (rreq_credit)
  );

  // REQUEST ARBITER AND LANES
  logic [BANKS-1:0] bank_req_credit;
  logic [BANKS-1:0] lane_l_valid;
  logic [BANKS-1:0] lane_r_valid;
  request_t         lane_l;
  request_t         lane_r;

  rme_req_arbiter #(.WIDTH(REQUEST_W)) u_req_arb (
    .clk          (clk),
    .rst_n        (top_rst_n_q),
    .head_l_valid (head_l_valid),
    .head_l_bank  (head_l.bank),
    .head_l_data  (head_l.request),
    .pop_l        (pop_l),
    .head_r_valid (head_r_valid),
    .head_r_bank  (head_r.bank),
    .head_r_data  (head_r.request),
    .pop_r        (pop_r),
    .bank_credit  (bank_req_credit),
    .lane_l_valid (lane_l_valid),
    .lane_l_data  (lane_l),
    .lane_r_valid (lane_r_valid),
    .lane_r_data  (lane_r)
  );

  // REQUEST STATIONS
  logic [BANKS-1:0] bank_req_valid;
  logic [BANKS-1:0] bank_req_lane;
  request_t         bank_req [BANKS];

  rme_req_station #(.WIDTH(REQUEST_W)) u_req_station0 (
    .lane_l_valid (lane_l_valid[0]),
    .lane_l_data  (lane_l),
    .lane_r_valid (lane_r_valid[0]),
    .lane_r_data  (lane_r),
    .req_valid    (bank_req_valid[0]),
    .req_lane     (bank_req_lane[0]),
    .req_data     (bank_req[0])
  );

  rme_req_station #(.WIDTH(REQUEST_W)) u_req_station1 (
    .lane_l_valid (lane_l_valid[1]),
    .lane_l_data  (lane_l),
    .lane_r_valid (lane_r_valid[1]),
    .lane_r_data  (lane_r),
    .req_valid    (bank_req_valid[1]),
    .req_lane     (bank_req_lane[1]),
    .req_data     (bank_req[1])
  );

  rme_req_station #(.WIDTH(REQUEST_W)) u_req_station2 (
    .lane_l_valid (lane_l_valid[2]),
    .lane_l_data  (lane_l),
    .lane_r_valid (lane_r_valid[2]),
    .lane_r_data  (lane_r),
    .req_valid    (bank_req_valid[2]),
    .req_lane     (bank_req_lane[2]),
    .req_data     (bank_req[2])
  );

  rme_req_station #(.WIDTH(REQUEST_W)) u_req_station3 (
    .lane_l_valid (lane_l_valid[3]),
    .lane_l_data  (lane_l),
    .lane_r_valid (lane_r_valid[3]),
    .lane_r_data  (lane_r),
    .req_valid    (bank_req_valid[3]),
    .req_lane     (bank_req_lane[3]),
    .req_data     (bank_req[3])
  );

  // RESPONSE ARBITER
  logic [BANKS-1:0] bank_ann_l;
  logic [BANKS-1:0] bank_ann_r;
  logic [BANKS-1:0] grant_l;
  logic [BANKS-1:0] grant_r;

  rme_rsp_arbiter u_rsp_arb (
    .clk         (clk),
    .rst_n       (top_rst_n_q),
    .ann_l       (bank_ann_l),
    .ann_r       (bank_ann_r),
    .rrsp_credit (rrsp_credit),
    .grant_l     (grant_l),
    .grant_r     (grant_r)
  );

  // RESPONSE STATIONS
  // The lanes run west through the stations from bank 3 to bank 0 and end at
  // u_link. Each station ORs its granted response register onto them.
  logic [BANKS-1:0] bank_gnt_l;
  logic [BANKS-1:0] bank_gnt_r;
  response_t        bank_rsp_l [BANKS];
  response_t        bank_rsp_r [BANKS];
  logic [BANKS:0]   chain_l_valid;
  logic [BANKS:0]   chain_r_valid;
  response_t        chain_l [BANKS+1];
  response_t        chain_r [BANKS+1];

  assign chain_l_valid[BANKS] = 1'b0;
  assign chain_r_valid[BANKS] = 1'b0;
  assign chain_l[BANKS] = '0;
  assign chain_r[BANKS] = '0;

  rme_rsp_station #(.WIDTH(RESPONSE_W)) u_rsp_station0 (
    .clk              (clk),
    .rst_n            (top_rst_n_q),
    .grant_l          (grant_l[0]),
    .grant_r          (grant_r[0]),
    .rsp_gnt_l        (bank_gnt_l[0]),
    .rsp_gnt_r        (bank_gnt_r[0]),
    .rsp_l            (bank_rsp_l[0]),
    .rsp_r            (bank_rsp_r[0]),
    .lane_l_in_valid  (chain_l_valid[1]),
    .lane_l_in        (chain_l[1]),
    .lane_r_in_valid  (chain_r_valid[1]),
    .lane_r_in        (chain_r[1]),
    .lane_l_out_valid (chain_l_valid[0]),
    .lane_l_out       (chain_l[0]),
    .lane_r_out_valid (chain_r_valid[0]),
    .lane_r_out       (chain_r[0])
  );

  rme_rsp_station #(.WIDTH(RESPONSE_W)) u_rsp_station1 (
    .clk              (clk),
    .rst_n            (top_rst_n_q),
    .grant_l          (grant_l[1]),
    .grant_r          (grant_r[1]),
    .rsp_gnt_l        (bank_gnt_l[1]),
    .rsp_gnt_r        (bank_gnt_r[1]),
    .rsp_l            (bank_rsp_l[1]),
    .rsp_r            (bank_rsp_r[1]),
    .lane_l_in_valid  (chain_l_valid[2]),
    .lane_l_in        (chain_l[2]),
    .lane_r_in_valid  (chain_r_valid[2]),
    .lane_r_in        (chain_r[2]),
    .lane_l_out_valid (chain_l_valid[1]),
    .lane_l_out       (chain_l[1]),
    .lane_r_out_valid (chain_r_valid[1]),
    .lane_r_out       (chain_r[1])
  );

  rme_rsp_station #(.WIDTH(RESPONSE_W)) u_rsp_station2 (
    .clk              (clk),
    .rst_n            (top_rst_n_q),
    .grant_l          (grant_l[2]),
    .grant_r          (grant_r[2]),
    .rsp_gnt_l        (bank_gnt_l[2]),
    .rsp_gnt_r        (bank_gnt_r[2]),
    .rsp_l            (bank_rsp_l[2]),
    .rsp_r            (bank_rsp_r[2]),
    .lane_l_in_valid  (chain_l_valid[3]),
    .lane_l_in        (chain_l[3]),
    .lane_r_in_valid  (chain_r_valid[3]),
    .lane_r_in        (chain_r[3]),
    .lane_l_out_valid (chain_l_valid[2]),
    .lane_l_out       (chain_l[2]),
    .lane_r_out_valid (chain_r_valid[2]),
    .lane_r_out       (chain_r[2])
  );

  rme_rsp_station #(.WIDTH(RESPONSE_W)) u_rsp_station3 (
    .clk              (clk),
    .rst_n            (top_rst_n_q),
    .grant_l          (grant_l[3]),
    .grant_r          (grant_r[3]),
    .rsp_gnt_l        (bank_gnt_l[3]),
    .rsp_gnt_r        (bank_gnt_r[3]),
    .rsp_l            (bank_rsp_l[3]),
    .rsp_r            (bank_rsp_r[3]),
    .lane_l_in_valid  (chain_l_valid[4]),
    .lane_l_in        (chain_l[4]),
    .lane_r_in_valid  (chain_r_valid[4]),
    .lane_r_in        (chain_r[4]),
    .lane_l_out_valid (chain_l_valid[3]),
    .lane_l_out       (chain_l[3]),
    .lane_r_out_valid (chain_r_valid[3]),
    .lane_r_out       (chain_r[3])
  );

  assign lrsp_valid = chain_l_valid[0];
  assign lrsp = chain_l[0];
  assign rrsp_valid = chain_r_valid[0];
  assign rrsp = chain_r[0];

  // BANK 0
  rme_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n_q[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .req_valid    (bank_req_valid[0]),
    .req_lane     (bank_req_lane[0]),
    .req_row      (bank_req[0].row),
    .req_cmd      (bank_req[0].cmd),
    .req_atop     (bank_req[0].atop),
    .req_size     (bank_req[0].size),
    .req_offset   (bank_req[0].offset),
    .req_tag      (bank_req[0].tag),
    .req_strb     (bank_req[0].strb),
    .req_data     (bank_req[0].data),
    .req_credit   (bank_req_credit[0]),
    .rsp_ann_l    (bank_ann_l[0]),
    .rsp_ann_r    (bank_ann_r[0]),
    .rsp_gnt_l    (bank_gnt_l[0]),
    .rsp_gnt_r    (bank_gnt_r[0]),
    .rsp_l_tag    (bank_rsp_l[0].tag),
    .rsp_l_status (bank_rsp_l[0].status),
    .rsp_l_data   (bank_rsp_l[0].data),
    .rsp_r_tag    (bank_rsp_r[0].tag),
    .rsp_r_status (bank_rsp_r[0].status),
    .rsp_r_data   (bank_rsp_r[0].data)
  );

  // BANK 1
  rme_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n_q[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .req_valid    (bank_req_valid[1]),
    .req_lane     (bank_req_lane[1]),
    .req_row      (bank_req[1].row),
    .req_cmd      (bank_req[1].cmd),
    .req_atop     (bank_req[1].atop),
    .req_size     (bank_req[1].size),
    .req_offset   (bank_req[1].offset),
    .req_tag      (bank_req[1].tag),
    .req_strb     (bank_req[1].strb),
    .req_data     (bank_req[1].data),
    .req_credit   (bank_req_credit[1]),
    .rsp_ann_l    (bank_ann_l[1]),
    .rsp_ann_r    (bank_ann_r[1]),
    .rsp_gnt_l    (bank_gnt_l[1]),
    .rsp_gnt_r    (bank_gnt_r[1]),
    .rsp_l_tag    (bank_rsp_l[1].tag),
    .rsp_l_status (bank_rsp_l[1].status),
    .rsp_l_data   (bank_rsp_l[1].data),
    .rsp_r_tag    (bank_rsp_r[1].tag),
    .rsp_r_status (bank_rsp_r[1].status),
    .rsp_r_data   (bank_rsp_r[1].data)
  );

  // BANK 2
  rme_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n_q[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .req_valid    (bank_req_valid[2]),
    .req_lane     (bank_req_lane[2]),
    .req_row      (bank_req[2].row),
    .req_cmd      (bank_req[2].cmd),
    .req_atop     (bank_req[2].atop),
    .req_size     (bank_req[2].size),
    .req_offset   (bank_req[2].offset),
    .req_tag      (bank_req[2].tag),
    .req_strb     (bank_req[2].strb),
    .req_data     (bank_req[2].data),
    .req_credit   (bank_req_credit[2]),
    .rsp_ann_l    (bank_ann_l[2]),
    .rsp_ann_r    (bank_ann_r[2]),
    .rsp_gnt_l    (bank_gnt_l[2]),
    .rsp_gnt_r    (bank_gnt_r[2]),
    .rsp_l_tag    (bank_rsp_l[2].tag),
    .rsp_l_status (bank_rsp_l[2].status),
    .rsp_l_data   (bank_rsp_l[2].data),
    .rsp_r_tag    (bank_rsp_r[2].tag),
    .rsp_r_status (bank_rsp_r[2].status),
    .rsp_r_data   (bank_rsp_r[2].data)
  );

  // BANK 3
  rme_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n_q[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .req_valid    (bank_req_valid[3]),
    .req_lane     (bank_req_lane[3]),
    .req_row      (bank_req[3].row),
    .req_cmd      (bank_req[3].cmd),
    .req_atop     (bank_req[3].atop),
    .req_size     (bank_req[3].size),
    .req_offset   (bank_req[3].offset),
    .req_tag      (bank_req[3].tag),
    .req_strb     (bank_req[3].strb),
    .req_data     (bank_req[3].data),
    .req_credit   (bank_req_credit[3]),
    .rsp_ann_l    (bank_ann_l[3]),
    .rsp_ann_r    (bank_ann_r[3]),
    .rsp_gnt_l    (bank_gnt_l[3]),
    .rsp_gnt_r    (bank_gnt_r[3]),
    .rsp_l_tag    (bank_rsp_l[3].tag),
    .rsp_l_status (bank_rsp_l[3].status),
    .rsp_l_data   (bank_rsp_l[3].data),
    .rsp_r_tag    (bank_rsp_r[3].tag),
    .rsp_r_status (bank_rsp_r[3].status),
    .rsp_r_data   (bank_rsp_r[3].data)
  );

  // REGISTER BLOCK
  rme_csr u_csr (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .csr_awaddr      (csr_awaddr),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_bresp       (csr_bresp),
    .csr_bvalid      (csr_bvalid),
    .csr_bready      (csr_bready),
    .csr_araddr      (csr_araddr),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rvalid      (csr_rvalid),
    .csr_rready      (csr_rready),
    .cfg_enable      (cfg_enable),
    .cfg_socket_id   (cfg_socket_id),
    .clk             (clk),
    .core_rst_n      (top_rst_n_q),
    .joint_rst_n     (top_joint_rst_n_q),
    .core_reset_done (core_rst_sync_n),
    .flit_ready      (flit_ready),
    .lreq_valid      (lreq_valid),
    .lreq_cmd        (lreq_cmd),
    .rreq_valid      (rreq_valid),
    .rreq_cmd        (rreq_cmd),
    .lrsp_valid      (lrsp_valid),
    .lrsp_status     (lrsp.status),
    .rrsp_valid      (rrsp_valid),
    .rrsp_status     (rrsp.status)
  );

  // TOP SCAN CHAINS
  // Stitched by the layout flow, so the four outputs are tied off in RTL.
  assign scan_out[23:20] = '0;

endmodule

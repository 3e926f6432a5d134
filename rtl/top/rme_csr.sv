// AXI4-Lite register block on reg_clk, with its event counters on clk.
module rme_csr
  import rme_pkg::*;
(
  // register domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [7:0]  csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic        cfg_enable,
  output logic [1:0]  cfg_socket_id,

  // core domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        joint_rst_n,
  input  logic        core_reset_done,
  input  logic        flit_ready,
  input  logic        lreq_valid,
  input  logic [1:0]  lreq_cmd,
  input  logic        rreq_valid,
  input  logic [1:0]  rreq_cmd,
  input  logic        lrsp_valid,
  input  logic [1:0]  lrsp_status,
  input  logic        rrsp_valid,
  input  logic [1:0]  rrsp_status
);

  localparam logic [31:0] ID_VALUE = 32'h524D_4501;

  // word offsets, address bits [7:2]
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_LOCAL_REQS = 6'h04;
  localparam logic [5:0] ADDR_REMOTE_REQS = 6'h05;
  localparam logic [5:0] ADDR_ATOMICS = 6'h06;
  localparam logic [5:0] ADDR_ERRORS = 6'h07;

  logic        local_event_q;
  logic        remote_event_q;
  logic [1:0]  atomic_events_q;
  logic [1:0]  error_events_q;
  logic [31:0] local_reqs;
  logic [31:0] remote_reqs;
  logic [31:0] atomics;
  logic [31:0] errors;

  logic        reset_q;      // register-domain reset after its reg_clk flop
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        b_valid_q;
  logic        ar_ready_q;
  logic        r_valid_q;
  logic        aw_full_q;
  logic [5:0]  aw_word_q;
  logic        w_full_q;
  logic [2:0]  w_ctrl_q;     // wdata[5:4] and wdata[0]
  logic        w_strb0_q;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        b_valid_next;
  logic        write_mapped;
  logic        ctrl_enable_q;
  logic [1:0]  ctrl_socket_id_q;
  logic        ar_take;
  logic        r_valid_next;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  // EVENT CAPTURE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      local_event_q <= 1'b0;
      remote_event_q <= 1'b0;
      atomic_events_q <= '0;
      error_events_q <= '0;
    end else begin
      local_event_q <= lreq_valid;
      remote_event_q <= rreq_valid;
      atomic_events_q[0] <= lreq_valid && lreq_cmd == CMD_ATOMIC;
      atomic_events_q[1] <= rreq_valid && rreq_cmd == CMD_ATOMIC;
      error_events_q[0] <= lrsp_valid && lrsp_status != RESP_OKAY;
      error_events_q[1] <= rrsp_valid && rrsp_status != RESP_OKAY;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      local_reqs <= '0;
      remote_reqs <= '0;
      atomics <= '0;
      errors <= '0;
    end else begin
      local_reqs <= local_reqs + {31'd0, local_event_q};
      remote_reqs <= remote_reqs + {31'd0, remote_event_q};
      atomics <= atomics + {31'd0, atomic_events_q[0]} + {31'd0, atomic_events_q[1]};
      errors <= errors + {31'd0, error_events_q[0]} + {31'd0, error_events_q[1]};
    end
  end

  // REGISTER-DOMAIN RESET
  // The handshake outputs are gated by this flop, so that they fall at the
  // same reg_clk edge at which the register block enters reset.
  always_ff @(posedge reg_clk) begin
    reset_q <= !reg_rst_n;
  end

  assign csr_awready = aw_ready_q && !reset_q;
  assign csr_wready = w_ready_q && !reset_q;
  assign csr_bvalid = b_valid_q && !reset_q;
  assign csr_arready = ar_ready_q && !reset_q;
  assign csr_rvalid = r_valid_q && !reset_q;

  // WRITE CHANNELS
  assign aw_take = csr_awvalid && csr_awready;
  assign w_take = csr_wvalid && csr_wready;
  assign write_now = aw_full_q && w_full_q;
  assign aw_full_next = (aw_full_q || aw_take) && !write_now;
  assign w_full_next = (w_full_q || w_take) && !write_now;
  assign b_valid_next = write_now || (b_valid_q && !csr_bready);

  always_comb begin
    case (aw_word_q)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_LOCAL_REQS, ADDR_REMOTE_REQS, ADDR_ATOMICS,
      ADDR_ERRORS: write_mapped = 1'b1;
      default:     write_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reset_q) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
      csr_bresp <= RESP_OKAY;
      ctrl_enable_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      aw_ready_q <= !aw_full_next && !b_valid_next;
      w_ready_q <= !w_full_next && !b_valid_next;
      b_valid_q <= b_valid_next;
      if (write_now) begin
        csr_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end
      if (write_now && aw_word_q == ADDR_CTRL && w_strb0_q) begin
        ctrl_enable_q <= w_ctrl_q[0];
      end
    end
  end

  // SOCKET_ID outlives a register-only reset, so that the core domain's
  // packets keep their source. Only a joint reset clears it; reg_clk runs at
  // the clk rate while both resets are held, so it sees every such cycle.
  always_ff @(posedge reg_clk) begin
    if (!joint_rst_n) begin
      ctrl_socket_id_q <= '0;
    end else if (!reset_q && write_now && aw_word_q == ADDR_CTRL && w_strb0_q) begin
      ctrl_socket_id_q <= w_ctrl_q[2:1];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_word_q <= csr_awaddr[7:2];
    end
    if (w_take) begin
      w_ctrl_q <= {csr_wdata[5:4], csr_wdata[0]};
      w_strb0_q <= csr_wstrb[0];
    end
  end

  assign cfg_enable = ctrl_enable_q;
  assign cfg_socket_id = ctrl_socket_id_q;

  // READ CHANNELS
  // Counters and status are read straight from the clk domain. The two clocks
  // are synchronous, so every such path is timed as one clk period.
  assign ar_take = csr_arvalid && csr_arready;
  assign r_valid_next = ar_take || (r_valid_q && !csr_rready);

  always_comb begin
    read_data = '0;
    read_resp = RESP_OKAY;
    case (csr_araddr[7:2])
      ADDR_ID:          read_data = ID_VALUE;
      ADDR_CTRL:        read_data = {26'd0, ctrl_socket_id_q, 3'd0, ctrl_enable_q};
      ADDR_STATUS:      read_data = {30'd0, core_reset_done, flit_ready};
      ADDR_LOCAL_REQS:  read_data = local_reqs;
      ADDR_REMOTE_REQS: read_data = remote_reqs;
      ADDR_ATOMICS:     read_data = atomics;
      ADDR_ERRORS:      read_data = errors;
      default:          read_resp = RESP_SLVERR;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (reset_q) begin
      ar_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
      csr_rdata <= '0;
      csr_rresp <= RESP_OKAY;
    end else begin
      ar_ready_q <= !r_valid_next;
      r_valid_q <= r_valid_next;
      if (ar_take) begin
        csr_rdata <= read_data;
        csr_rresp <= read_resp;
      end
    end
  end

endmodule

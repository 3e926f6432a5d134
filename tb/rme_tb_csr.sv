// AXI4-Lite master that moves only on the clk edges where reg_clk rises.
module rme_tb_csr
  import rme_tb_pkg::*;
(
  input  logic        clk,
  input  logic        reg_rst_n,
  input  logic        reg_phase,
  output logic [7:0]  csr_awaddr,
  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  input  logic [1:0]  csr_bresp,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  output logic [7:0]  csr_araddr,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp,
  input  logic        csr_rvalid,
  output logic        csr_rready
);

  localparam int IDLE = 0;
  localparam int WRITING = 1;
  localparam int READING = 2;

  logic [7:0] address = '0;
  logic [31:0] write_data = '0;
  logic aw_valid = 1'b0;
  logic w_valid = 1'b0;
  logic ar_valid = 1'b0;
  logic b_ready = 1'b0;
  logic r_ready = 1'b0;

  assign csr_awaddr = address;
  assign csr_awvalid = aw_valid;
  assign csr_wdata = write_data;
  assign csr_wstrb = 4'hF;
  assign csr_wvalid = w_valid;
  assign csr_bready = b_ready;
  assign csr_araddr = address;
  assign csr_arvalid = ar_valid;
  assign csr_rready = r_ready;

  int state = IDLE;
  int reg_cycle = 0;
  int started = 0;
  int accepted = 0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  int since_fall = REG_RESET_REACH;
  bit pin_before = 1'b1;

  // A sampled reg_phase of 1 means that reg_clk rises at this clk edge. The master shares the
  // register reset and stays in it until the reset has reached the port.
  always @(posedge clk) begin
    since_fall = (pin_before && !reg_rst_n) ? 0 : (since_fall < REG_RESET_REACH ? since_fall + 1 : since_fall);
    pin_before = reg_rst_n;
    if (bench_armed && reg_phase) begin
      reg_cycle++;
      if (!reg_rst_n || since_fall < REG_RESET_REACH) begin
        if (state != IDLE)
          csr_results.push_back('{resp: 2'd0, data: 32'd0, accept_delay: 0, aborted: 1'b1});
        state = IDLE;
        aw_valid <= 1'b0;
        w_valid <= 1'b0;
        ar_valid <= 1'b0;
      end else begin
        case (state)
          WRITING: begin
            if (aw_valid && csr_awready) begin
              aw_valid <= 1'b0;
              address_done = 1'b1;
              accepted = reg_cycle - 1;
            end
            if (w_valid && csr_wready) begin
              w_valid <= 1'b0;
              data_done = 1'b1;
            end
            if (b_ready && csr_bvalid) begin
              if (!address_done || !data_done)
                fail($sformatf("CSR B at 0x%02h before its address and data were taken", address));
              csr_results.push_back('{resp: csr_bresp, data: 32'd0, accept_delay: accepted - started, aborted: 1'b0});
              state = IDLE;
            end
          end
          READING: begin
            if (ar_valid && csr_arready) begin
              ar_valid <= 1'b0;
              address_done = 1'b1;
              accepted = reg_cycle - 1;
            end
            if (r_ready && csr_rvalid) begin
              if (!address_done)
                fail($sformatf("CSR R at 0x%02h before its address was taken", address));
              csr_results.push_back('{resp: csr_rresp, data: csr_rdata, accept_delay: accepted - started, aborted: 1'b0});
              state = IDLE;
            end
          end
          default:
            if ((b_ready && csr_bvalid) || (r_ready && csr_rvalid))
              fail("CSR response with no access outstanding");
        endcase

        if (state == IDLE && csr_queue.size() > 0) begin
          csr_op_t op;
          op = csr_queue.pop_front();
          address <= op.addr;
          write_data <= op.data;
          address_done = 1'b0;
          data_done = 1'b0;
          started = reg_cycle;
          if (op.write) begin
            aw_valid <= 1'b1;
            w_valid <= 1'b1;
            state = WRITING;
          end else begin
            ar_valid <= 1'b1;
            state = READING;
          end
        end
      end
      b_ready <= !csr_ready_hold;
      r_ready <= !csr_ready_hold;
    end
    csr_busy = (state != IDLE);
  end

endmodule

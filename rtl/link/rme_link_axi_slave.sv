// AXI5 slave front end: channel buffers, burst split, address decode and atomic checks.
module rme_link_axi_slave
  import rme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_enable,

  // AXI WRITE ADDRESS
  input  logic [3:0]         axi_awid,
  input  logic [31:0]        axi_awaddr,
  input  logic [7:0]         axi_awlen,
  input  logic [2:0]         axi_awsize,
  input  logic [1:0]         axi_awburst,
  input  logic [5:0]         axi_awatop,
  input  logic               axi_awvalid,
  output logic               axi_awready,

  // AXI WRITE DATA
  input  logic [DATA_W-1:0]  axi_wdata,
  input  logic [STRB_W-1:0]  axi_wstrb,
  input  logic               axi_wvalid,
  output logic               axi_wready,

  // AXI READ ADDRESS
  input  logic [3:0]         axi_arid,
  input  logic [31:0]        axi_araddr,
  input  logic [7:0]         axi_arlen,
  input  logic [2:0]         axi_arsize,
  input  logic [1:0]         axi_arburst,
  input  logic               axi_arvalid,
  output logic               axi_arready,

  // BEAT REQUESTS
  output logic               beat_valid,
  input  logic               beat_take,
  output logic [1:0]         beat_cmd,
  output logic [3:0]         beat_atop,
  output logic [1:0]         beat_size,
  output logic [4:0]         beat_offset,
  output logic [INDEX_W-1:0] beat_index,
  output logic [1:0]         beat_socket,
  output logic [1:0]         beat_socket_copy,  // for the reorder buffer's entries
  output logic [STRB_W-1:0]  beat_strb,
  output logic [DATA_W-1:0]  beat_data,
  output logic [3:0]         beat_id,
  output logic               beat_last,
  output logic               beat_has_r,
  output logic               beat_has_b,
  output logic [1:0]         beat_error
);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] BURST_WRAP = 2'b10;
  localparam int AW_W = 4 + 32 + 8 + 3 + 2 + 6;
  localparam int AR_W = 4 + 32 + 8 + 3 + 2;
  localparam int W_W = DATA_W + STRB_W;

  function automatic logic [31:0] next_address(input logic [31:0] address, input logic [2:0] size);
    logic [31:0] step;
    step = 32'd1 << size;
    next_address = (address & ~(step - 32'd1)) + step;
  endfunction

  // CHANNEL BUFFERS
  logic            aw_not_empty;
  logic            aw_pop;
  logic [1:0]      aw_count;
  logic [AW_W-1:0] aw_head;
  logic            w_not_empty;
  logic            w_pop;
  logic [1:0]      w_count;
  logic [W_W-1:0]  w_head;
  logic            ar_not_empty;
  logic            ar_pop;
  logic [1:0]      ar_count;
  logic [AR_W-1:0] ar_head;

  wire aw_push = axi_awvalid & axi_awready;
  wire w_push = axi_wvalid & axi_wready;
  wire ar_push = axi_arvalid & axi_arready;

  rme_link_fifo #(.WIDTH(AW_W), .DEPTH(2), .STORE_WHEN_FREE(1'b1)) u_aw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awatop}),
    .pop       (aw_pop),
    .head      (aw_head),
    .not_empty (aw_not_empty),
    .count     (aw_count)
  );

  rme_link_fifo #(.WIDTH(W_W), .DEPTH(2), .STORE_WHEN_FREE(1'b1)) u_w_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_push),
    .push_data ({axi_wdata, axi_wstrb}),
    .pop       (w_pop),
    .head      (w_head),
    .not_empty (w_not_empty),
    .count     (w_count)
  );

  rme_link_fifo #(.WIDTH(AR_W), .DEPTH(2), .STORE_WHEN_FREE(1'b1)) u_ar_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ar_push),
    .push_data ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .pop       (ar_pop),
    .head      (ar_head),
    .not_empty (ar_not_empty),
    .count     (ar_count)
  );

  // READY REGISTERS
  // Ready is registered, so it is raised only when the buffer will have room for one more
  // transfer after this cycle's push and pop. The count after the pop is set up first, and
  // the push picks the answer.
  wire [1:0] aw_count_popped = aw_count - 2'(aw_pop);
  wire [1:0] w_count_popped = w_count - 2'(w_pop);
  wire [1:0] ar_count_popped = ar_count - 2'(ar_pop);
  wire       aw_room = aw_push ? aw_count_popped == 2'd0 : aw_count_popped < 2'd2;
  wire       w_room = w_push ? w_count_popped == 2'd0 : w_count_popped < 2'd2;
  wire       ar_room = ar_push ? ar_count_popped == 2'd0 : ar_count_popped < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= cfg_enable & aw_room;
      axi_wready <= w_room;
      axi_arready <= cfg_enable & ar_room;
    end
  end

  // READ BURST HEAD
  wire [3:0]  ar_head_id = ar_head[AR_W-1 -: 4];
  wire [31:0] ar_head_address = ar_head[AR_W-5 -: 32];
  wire [7:0]  ar_head_length = ar_head[12:5];
  wire [2:0]  ar_head_size = ar_head[4:2];
  wire [1:0]  ar_head_burst = ar_head[1:0];

  // READ BURST SPLIT
  logic        read_busy;
  logic [3:0]  read_id;
  logic [31:0] read_address;
  logic [7:0]  read_remaining;
  logic [2:0]  read_size;
  logic        read_burst_error;
  logic        read_take;

  wire read_last = read_remaining == 8'd0;
  wire read_load = ar_not_empty & (!read_busy | (read_take & read_last));

  assign ar_pop = read_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (read_load) begin
      read_busy <= 1'b1;
    end else if (read_take & read_last) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_id <= ar_head_id;
      read_address <= ar_head_address;
      read_remaining <= ar_head_length;
      read_size <= ar_head_size;
      read_burst_error <= (ar_head_burst != BURST_INCR) | (ar_head_size > 3'd5);
    end else if (read_take) begin
      read_address <= next_address(read_address, read_size);
      read_remaining <= read_remaining - 8'd1;
    end
  end

  // WRITE BURST HEAD
  wire [3:0]  aw_head_id = aw_head[AW_W-1 -: 4];
  wire [31:0] aw_head_address = aw_head[AW_W-5 -: 32];
  wire [7:0]  aw_head_length = aw_head[18:11];
  wire [2:0]  aw_head_size = aw_head[10:8];
  wire [1:0]  aw_head_burst = aw_head[7:6];
  wire [5:0]  aw_head_atop = aw_head[5:0];

  // ATOMIC CHECKS
  wire       atomic = aw_head_atop != 6'd0;
  wire       atomic_store = aw_head_atop[5:4] == 2'b01;
  wire       atomic_load = aw_head_atop[5:4] == 2'b10;
  wire       atomic_swap = aw_head_atop == 6'b110000;
  wire       atomic_compare = aw_head_atop == 6'b110001;
  wire [4:0] size_mask = (5'd1 << aw_head_size) - 5'd1;
  wire [4:0] compare_mask = size_mask >> 1;
  wire [4:0] operand_mask = atomic_compare ? compare_mask : size_mask;
  wire       atomic_aligned = (aw_head_address[4:0] & operand_mask) == 5'd0;
  wire       operand_legal = ((atomic_store | atomic_load) & !aw_head_atop[3] & (aw_head_size <= 3'd3))
                           | (atomic_swap & (aw_head_size <= 3'd3))
                           | (atomic_compare & (aw_head_size >= 3'd1) & (aw_head_size <= 3'd4));
  // AXI gives an AtomicCompare whose compare value lies in the upper half a WRAP burst.
  wire       atomic_burst_legal = (aw_head_burst == BURST_INCR) | (atomic_compare & (aw_head_burst == BURST_WRAP));
  wire       atomic_legal = operand_legal & atomic_aligned & (aw_head_length == 8'd0) & atomic_burst_legal;
  wire       plain_legal = (aw_head_burst == BURST_INCR) & (aw_head_size <= 3'd5);

  logic [3:0] atomic_function;
  logic [1:0] atomic_size;

  always_comb begin
    atomic_function = {1'b0, aw_head_atop[2:0]};
    atomic_size = aw_head_size[1:0];
    if (atomic_swap) begin
      atomic_function = ATOP_SWAP;
    end
    if (atomic_compare) begin
      atomic_function = ATOP_CAS;
      atomic_size = aw_head_size[1:0] - 2'd1;
    end
  end

  // WRITE BURST SPLIT
  logic        write_busy;
  logic [3:0]  write_id;
  logic [31:0] write_address;
  logic [7:0]  write_remaining;
  logic [2:0]  write_size;
  logic        write_burst_error;
  logic        write_atomic;
  logic        write_atomic_read;
  logic [3:0]  write_function;
  logic [1:0]  write_operand_size;
  logic        write_take;

  wire write_last = write_remaining == 8'd0;
  wire write_load = aw_not_empty & (!write_busy | (write_take & write_last));

  assign aw_pop = write_load;
  assign w_pop = write_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
    end else if (write_load) begin
      write_busy <= 1'b1;
    end else if (write_take & write_last) begin
      write_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_id <= aw_head_id;
      write_address <= aw_head_address;
      write_remaining <= aw_head_length;
      write_size <= aw_head_size;
      write_burst_error <= atomic ? !atomic_legal : !plain_legal;
      write_atomic <= atomic;
      write_atomic_read <= aw_head_atop[5];
      write_function <= atomic ? atomic_function : 4'd0;
      write_operand_size <= atomic ? atomic_size : 2'd0;
    end else if (write_take) begin
      write_address <= next_address(write_address, write_size);
      write_remaining <= write_remaining - 8'd1;
    end
  end

  // BEAT ARBITRATION
  logic prefer_read;

  wire beat_free = !beat_valid | beat_take;
  wire write_ready = write_busy & w_not_empty;
  wire read_pick = read_busy & (!write_ready | prefer_read);

  assign read_take = beat_free & read_pick;
  assign write_take = beat_free & write_ready & !read_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_read <= 1'b0;
    end else if (read_take) begin
      prefer_read <= 1'b0;
    end else if (write_take) begin
      prefer_read <= 1'b1;
    end
  end

  // BEAT REGISTER
  // Decode errors take precedence over burst and atomic format errors.
  wire [1:0] read_error = (read_address[31:17] != 15'd0) ? RESP_DECERR
                        : read_burst_error ? RESP_SLVERR : RESP_OKAY;
  wire [1:0] write_error = (write_address[31:17] != 15'd0) ? RESP_DECERR
                         : write_burst_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_free) begin
      beat_valid <= read_take | write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      beat_cmd <= CMD_READ;
      beat_atop <= 4'd0;
      beat_size <= 2'd0;
      beat_offset <= read_address[4:0];
      beat_index <= read_address[14:5];
      beat_socket <= read_address[16:15];
      beat_socket_copy <= read_address[16:15];
      beat_strb <= '0;
      beat_id <= read_id;
      beat_last <= read_last;
      beat_has_r <= 1'b1;
      beat_has_b <= 1'b0;
      beat_error <= read_error;
    end else if (write_take) begin
      beat_cmd <= write_atomic ? CMD_ATOMIC : CMD_WRITE;
      beat_atop <= write_function;
      beat_size <= write_operand_size;
      beat_offset <= write_address[4:0];
      beat_index <= write_address[14:5];
      beat_socket <= write_address[16:15];
      beat_socket_copy <= write_address[16:15];
      beat_strb <= w_head[STRB_W-1:0];
      beat_id <= write_id;
      beat_last <= write_last;
      beat_has_r <= write_atomic_read & write_last;
      beat_has_b <= 1'b1;
      beat_error <= write_error;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      beat_data <= w_head[W_W-1 -: DATA_W];
    end
  end

endmodule

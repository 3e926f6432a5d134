// Response queue of one lane whose head is the lane's response register.
module rme_bank_output_queue
  import rme_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [TAG_W-1:0] push_tag,
  input  logic [1:0] push_status,
  input  logic [DATA_W-1:0] push_data,
  input  logic grant,
  output logic [TAG_W-1:0] head_tag,
  output logic [1:0] head_status,
  output logic [DATA_W-1:0] head_data
);

  localparam int TAIL = BANK_OQ_DEPTH - 1;
  localparam int ENTRY_W = TAG_W + 2 + DATA_W;

  logic head_valid;
  logic [ENTRY_W-1:0] head;
  logic [ENTRY_W-1:0] pushed;
  logic [ENTRY_W-1:0] tail [TAIL];
  logic [TAIL-1:0] read_ptr;  // one-hot
  logic [TAIL-1:0] write_ptr;  // one-hot
  logic [$clog2(TAIL+1)-1:0] tail_count;
  logic [ENTRY_W-1:0] tail_head;
  logic head_open;
  logic tail_pop;
  logic tail_push;

  assign pushed = {push_tag, push_status, push_data};
  assign {head_tag, head_status, head_data} = head;

  // RESPONSE REGISTER
  // The station takes the head in the cycle its grant is high.
  assign head_open = !head_valid || grant;
  assign tail_pop = head_open && (tail_count != 0);
  assign tail_push = push && !(head_open && (tail_count == 0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= tail_pop || push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      if (tail_pop)
        head <= tail_head;
      else if (push)
        head <= pushed;
    end
  end

  // TAIL
  always_comb begin
    tail_head = '0;
    for (int i = 0; i < TAIL; i++)
      tail_head = tail_head | (tail[i] & {ENTRY_W{read_ptr[i]}});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAIL; i++)
      if (tail_push && write_ptr[i])
        tail[i] <= pushed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= TAIL'(1);
      write_ptr <= TAIL'(1);
      tail_count <= '0;
    end else begin
      if (tail_pop)
        read_ptr <= {read_ptr[TAIL-2:0], read_ptr[TAIL-1]};
      if (tail_push)
        write_ptr <= {write_ptr[TAIL-2:0], write_ptr[TAIL-1]};
      tail_count <= tail_count + tail_push - tail_pop;
    end
  end

endmodule

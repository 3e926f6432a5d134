// Bank input queue whose head is the bank input register.
module rme_bank_input_queue
  import rme_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_request,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_request,
  output logic credit
);

  localparam int TAIL = BANK_IQ_DEPTH - 1;

  logic [WIDTH-1:0] tail [TAIL];
  logic [TAIL-1:0] read_ptr;  // one-hot
  logic [TAIL-1:0] write_ptr;  // one-hot
  logic [$clog2(TAIL+1)-1:0] tail_count;
  logic [WIDTH-1:0] tail_head;
  logic head_open;
  logic tail_pop;
  logic tail_push;
  logic tail_open;
  logic [$clog2(TAIL+1)-1:0] count_pushed;
  logic [$clog2(TAIL+1)-1:0] count_kept;

  // HEAD REFILL
  // An arrival at an empty queue goes straight into the head.
  assign head_open = !head_valid || pop;
  assign tail_pop = head_open && (tail_count != 0);
  assign tail_push = push && !(head_open && (tail_count == 0));
  assign tail_open = tail_count != ($clog2(TAIL+1))'(TAIL);
  assign count_pushed = tail_count + 1'b1 - tail_pop;
  assign count_kept = tail_count - tail_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= tail_pop || push;
    end
  end

  // Requests arrive late in the cycle, so push only steers head_valid, the tail count and
  // the write pointer. The head and the free tail slot take the request pins whether or not
  // push is high. A full tail takes no push, because the credit of an entry freed in this
  // cycle reaches the station only later.
  always_ff @(posedge clk) begin
    if (head_open)
      head_request <= tail_pop ? tail_head : push_request;
  end

  // TAIL
  always_comb begin
    tail_head = '0;
    for (int i = 0; i < TAIL; i++)
      tail_head = tail_head | (tail[i] & {WIDTH{read_ptr[i]}});
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAIL; i++)
      if (tail_open && write_ptr[i])
        tail[i] <= push_request;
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
      tail_count <= tail_push ? count_pushed : count_kept;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= head_valid && pop;
  end

endmodule

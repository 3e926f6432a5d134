// Shared widths, command codes and the word-to-bank mapping of the endpoint.
package rme_pkg;

  // DATA PATH
  localparam int WORD_BYTES = 32;
  localparam int DATA_W = 256;
  localparam int STRB_W = 32;
  localparam int ROW_W = 8;
  localparam int INDEX_W = 10;
  localparam int TAG_W = 9;
  localparam int ROB_W = 7;
  localparam int HDR_W = 40;
  localparam int EPOCH_W = 3;

  // QUEUE DEPTHS
  localparam int INGRESS_DEPTH = 4;
  localparam int BANK_IQ_DEPTH = 4;
  localparam int BANK_OQ_DEPTH = 4;
  localparam int RRSP_DEPTH = 4;
  localparam int RX_DEPTH = 8;

  // COMMANDS
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_ATOMIC = 2'd2;
  localparam logic [1:0] CMD_NOTICE = 2'd3;

  // ATOMIC FUNCTIONS
  localparam logic [3:0] ATOP_ADD = 4'd0;
  localparam logic [3:0] ATOP_CLR = 4'd1;
  localparam logic [3:0] ATOP_EOR = 4'd2;
  localparam logic [3:0] ATOP_SET = 4'd3;
  localparam logic [3:0] ATOP_SMAX = 4'd4;
  localparam logic [3:0] ATOP_SMIN = 4'd5;
  localparam logic [3:0] ATOP_UMAX = 4'd6;
  localparam logic [3:0] ATOP_UMIN = 4'd7;
  localparam logic [3:0] ATOP_SWAP = 4'd8;
  localparam logic [3:0] ATOP_CAS = 4'd9;

  // RESPONSE STATUS
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // FLIT VIRTUAL CHANNELS
  localparam logic VC_REQ = 1'b0;
  localparam logic VC_RSP = 1'b1;

  // word index to bank: XOR of the index's bit pairs
  function automatic logic [1:0] bank_of(input logic [INDEX_W-1:0] index);
    bank_of = index[1:0] ^ index[3:2] ^ index[5:4] ^ index[7:6] ^ index[9:8];
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [INDEX_W-1:0] index);
    row_of = index[9:2];
  endfunction

endpackage

// Two endpoints on one link, for the reset handshake between them.
module rme_tb_pair;
  rme_tb #(.PAIR(1'b1)) bench ();
endmodule

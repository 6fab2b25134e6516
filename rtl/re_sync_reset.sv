// Reset synchroniser for flops with synchronous reset only
module re_sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assertion and release both pass the two flops, because no flop here
  // has an asynchronous clear. The clock must run while the reset is held.
  re_sync2 #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (rst_n_out)
  );

endmodule

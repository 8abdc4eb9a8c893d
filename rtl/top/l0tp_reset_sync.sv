// Reset synchronizer with asynchronous assertion and synchronized release.
module l0tp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic released;

  // Test mode holds the reset inactive
  assign clear_n = rst_in_n | test_mode;

  l0tp_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .rst_n    (clear_n),
    .async_in (1'b1),
    .sync_out (released)
  );

  assign rst_out_n = released | test_mode;

endmodule

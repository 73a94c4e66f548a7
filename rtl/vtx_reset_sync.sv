// Reset synchronizer with asynchronous assertion and synchronous release.
module vtx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  vtx_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift and capture need the reset pin to reach the flops directly
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule

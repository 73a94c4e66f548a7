// Reset synchronizer with asynchronous assertion and synchronous release.
module vtx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;
  logic clk_sync;

  // Always-enabled gate: the synchronizer sits at the same clock depth as
  // every other register of the core
  vtx_clock_gate u_clk_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_sync)
  );

  vtx_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk_sync),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift and capture need the reset pin to reach the flops directly
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule

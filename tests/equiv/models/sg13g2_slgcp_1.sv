// Formal model of the kit's integrated clock gate sg13g2_slgcp_1 (for tests/equiv only).
//
// The cell is GCLK = CLK & L, with L a latch of (GATE | SCE) that is open while CLK is low, so the
// value that reaches a rising edge of CLK is GATE | SCE as it stands just before that edge. On the one
// global clock of the proof that is a clock enable: tests/equiv/equiv.py keeps this cell as a black
// box through elaboration, then clocks every register behind GCLK by the gate's own CLK and enables
// it with GATE | SCE (and'ed through gates in series). It fails the run if GCLK goes anywhere but a
// register's or a macro's clock pin or another gate's CLK, or if a gate's CLK is not the one clock.
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule

// Formal model of the kit's two-port SRAM macro RM_IHPSG13_2P_256x32_c2_bm_bist (for tests/equiv only).
//
// Kept as a black box through elaboration; tests/equiv/equiv.py pairs each macro of the reference with
// the macro of the same path in the unit under check and then, for each port P in {A, B}:
//   - P_DOUT is a register that loads at a rising edge of P_CLK where P_MEN and P_REN are high and holds
//     otherwise (what the macro does between reads);
//   - the value it loads is free: one input of the miter per paired port, shared by both sides, so the
//     memory's contents and its write port are not modelled at all;
//   - the register's value before the first read is free but the same on both sides;
//   - every input pin of both sides is compared every cycle like an output port, except that a clock
//     pin is compared as "a clock edge reaches a macro that is enabled" (clock enable & P_MEN).
// Sound for equivalence because two sides that drive the same pins in every cycle see the same data
// from a real memory; the free value only widens what the data can be.
(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);
endmodule

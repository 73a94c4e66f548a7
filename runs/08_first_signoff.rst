First whole sign-off run
========================

``signoff run signoff/vtx.toml`` at commit 697e18c on the database of the
first full flow run (flow settings of commit fc1286d), both modes, all three
corners. The block is flat, so its own timing is the flat timing.

.. code-block:: text

   PASS  lock, design, size, bench (12 of 12), placement, coverage, antenna,
         crossings, equiv, corners, grid, macros, gatesim (16 of 16),
         mutants, constrained, exceptions, sdc, power, rtl, ir
   FAIL  structure    5 of 7   constant_output, unread_input
   FAIL  electrical   1 of 19
   FAIL  slack        35 of 42
   FAIL  clocks       14 of 16
   FAIL  routing      4 of 6
   FAIL  lvs          9 of 10

The five largest classes of miss:

- Setup at the slow corner, -3.238 ns over 204 of 12,972 endpoints
  (157.9 ns in all). The worst path runs from ``u_scan.scan_read_valid`` to
  ``A_ADDR[1]`` of a bank 3 SRAM through ``place18290``, an
  ``sg13g2_buf_1`` that drives 483 fF with 2.48 ns of slew.
- Hold, -1.386 ns at slow, -0.907 at typical and -0.610 at fast, 46 to 83
  endpoints, worst on ``g_bank[3].u_bank.a1_word[0]`` to ``a2_word[0]``,
  whose capture clock comes through a gated net with a long detour.
- Electrical: 221 pins over the slew limit (worst 6.11 ns), 46 over
  capacitance (486 fF) and 13 clock-tree buffers with a fanout of 32 against
  the limit of 8, because the tree builder's branch buffers ignore the
  cluster size.
- Routing and LVS: net ``_08191_`` crosses the Metal5 supply straps over the
  west bank 2 SRAM, the two markers that detailed routing left.
- Clock slew at the typical corner: 216 ps at 10 of 6,237 clock pins.

Also failing: eight constant ``hrdata`` bits and 15 unread AHB inputs that
had no ``[[allow]]`` entry. Seven bits and all 15 inputs are now listed with
their reasons.

Passed on this layout: gate-level simulation of all runs on both netlists,
equivalence with the synthesized netlist and with the RTL, crossings, the
power grid, static IR drop with the supplies fed at the 406 and 390 points of
``signoff/vtx.power.toml``, antennas, macros and placement. The own scripts on
the same database: scan shift through all eight chains passes (871 to 872
flops on ``clk``, 138 on ``hclk``), the hold-buffer share is 0.43%
(198 buffers), and the standard-cell area is 756,286 um2 (64.3% with the
SRAMs).

Every miss traces back to the placement of bank logic in the middle band
below the SRAM rows (records 04 to 07). The next run keeps the bank pipelines
in their channels and limits the tree builder's branch fanout to 8, and
the last violations are then to be fixed by a scripted ECO on the routed
database.

The DRC of that run had not ended when the session stopped. It was run again
on the same GDS on its own (``signoff run signoff/vtx.toml --only drc``):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7792 s
           fail pending/*: nothing fails under the pending row vtx:drc:*: remove the row
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

So the layout has no DRC violation in the decks that were run; the only
failing item is the stale pending row, which was then removed. The SRAMs are
checked as black boxes, and density is not checked by this command. The two
flat decks of the maximal rule set took 1 h 36 min and 2 h 6 min, single
threaded, which sets the length of a whole sign-off run of this block.

Pictures: ``final_layout.png``, ``final_placement.png`` and
``final_congestion.png``.

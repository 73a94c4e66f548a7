Run 22: release 1.3, power of the workload
==========================================

Release 1.2 spends 37.26 mW on the sustained workload at the slow corner
(sign-off's power run, runs/21). We first read where it goes, then changed
the clock leaves and four clock-gate enables, and judged both at the clock
tree and global route before a closing build.

Where the power goes in release 1.2
-----------------------------------

``make power-activity`` (``scripts/power_activity.tcl``) reads the closing
build of release 1.2 with sign-off's own database, slow-corner parasitics,
port loads and the workload activity of its gate-level simulation. Its four
tables are committed as written, in ``runs/excerpts/release12_power/``.

Clock tree by level and master (``tree.csv``), in mW. Switching power is that
of the net that a cell drives, split between sink pins and wire by their
capacitance.

.. list-table::
   :header-rows: 1

   * - level
     - master
     - cells
     - mean load
     - internal
     - switching, pins
     - switching, wire
   * - 1 to 9
     - ``sg13g2_buf_16``
     - 147
     - 22 to 165 fF
     - 1.25
     - 0.41
     - 0.87
   * - 10
     - ``sg13g2_buf_16``
     - 306
     - 119.2 fF
     - 1.32
     - 0.94
     - 0.50
   * - 11 (leaves)
     - ``sg13g2_buf_16``
     - 1,311
     - 40.6 fF
     - 5.60
     - 0.74
     - 1.14
   * - 1, 7 to 9
     - ``sg13g2_slgcp_1``
     - 113
     - 18 to 20 fF
     - 0.26
     - 0.13
     - 0.02

The leaves take 7.48 mW, 20% of the block, and 5.60 mW of it is the internal
power of a ``sg13g2_buf_16`` driving eight flop clock pins on a short net.

Flops (``flops.csv``): the 6,235 flops take 11.18 mW, of which 7.25 mW is
clock-pin power and 3.93 mW data, from the same flops with their data, scan,
reset and output pins held still.

Clock gates (``gates.csv``): 33 of the 113 gates are open in every cycle of
the workload. They hold 689 registers and, with their trees, 9.73 mW. Most
are control state machines, SRAM clock gates and one-register gates. Four
groups held their registers for most cycles while clocked:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open share
     - registers, mW
     - tree below, mW
   * - eight bank ``u_capture_gate``
     - 8 x 32
     - 1.000
     - 1.51
     - 1.81
   * - ``u_regs.u_hclk_gate``
     - 138
     - 1.000
     - 0.38
     - 0.46
   * - ``u_regs.u_clk_gate``
     - 62
     - 1.000
     - 0.30
     - 0.43
   * - ``u_input.u_input_gate``
     - 47
     - 1.000
     - 0.27
     - 0.20

The other gates were already narrow: the scan unit's gates are open 25% of
cycles, the kernel's and the banks' accumulate stages 62%, merge passes 7%.

SRAMs (``srams.csv`` and ``make sram-use``, 30,630 cycles of the workload on
the RTL). Port A only reads and port B only writes.

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_MEN = A_REN
     - B_MEN = B_WEN
     - reads not used
     - writes overwritten before a read
     - writes of an unchanged value
     - power, mW
   * - buffer 0, each bank
     - 0.401 to 0.402
     - 0.426
     - 3.5 to 3.8%
     - 4.4 to 4.8%
     - 6.5 to 6.7%
     - 1.27
   * - buffer 1, each bank
     - 0.375 to 0.376
     - 0.395
     - 2.8 to 2.9%
     - 3.4 to 3.8%
     - 6.1 to 6.8%
     - 1.10

A read whose data is not used (a forwarded value) costs 22 pJ, so the unused
reads are worth about 0.1 mW over all eight macros. The SRAM enables were not
changed in this release.

What changed and why
--------------------

- Clock leaves sized to their load (``flow/clock_size.tcl``, derived in the
  specification under "Clock buffer sizes"). Each buffer that drives only
  register or SRAM clock pins takes the smallest of ``sg13g2_buf_2``, ``_4``,
  ``_8`` and ``_16`` whose slow-corner output transition stays within 0.10 ns
  at its load. The ECO's clock copies are sized the same way.
- Four gate enables narrowed in the RTL (specification, "Clock gating"): the
  capture gates open only in the cycle after a read, the input gate only while
  a track arrives or is held, and the register file's two gates only in
  cycles in which one of their registers loads. The synchronizers moved to
  always-enabled gates of their own. The locked bench passes 12 of 12, and
  four-state, model tests, mutants (2 of 2 items) and the frozen outline pass
  on the new RTL.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - where judged
     - result
   * - every clock buffer sized by the rule
     - clock tree stage of 1.2's placement
     - insertion 3.99 ns, spread 1.28 ns, skew 1.25 ns, port window 0.505 ns
       (``make clock-check`` on ``4_cts.odb``, 4 failed); setup -0.96 ns after
       repair, 771 hold buffers. Rejected.
   * - leaves only, on 1.2's routed database
     - sign-off's parasitics and workload activity, leaves swapped in place
     - 1,337 of 1,343 leaves resized (376 ``_2``, 499 ``_4``, 462 ``_8``);
       power 37.26 to 31.96 mW
   * - leaves only, flow from 1.2's placement
     - clock tree stage and global route
     - after the tree +0.21 ns setup, +0.05 ns hold, TNS 0; at global route
       -0.03 ns setup, TNS -0.03 ns, +0.01 ns hold; clock check 15 of 15:
       insertion 2.029 ns, spread 0.295 ns, skew 0.352 ns, 11 levels, port
       window 0.164 ns (placement estimate)

With every level sized, the long nets above the leaves were driven by
``_2`` to ``_8`` cells whose wire resistance a lumped load leaves out, so each
branch slowed by its own amount. The leaves have short nets and near-equal
loads, so they slow together by about 0.06 ns and the spread stays.

Review and the first closing build
----------------------------------

The first closing build ran ``make signoff`` in a clean checkout at f2c582e.
After the tree its repair left -0.35 ns of TNS, and global route ended at
-0.56 ns. The worst path there runs from ``test_mode`` through the reset
bypass to a recovery check, which only the flow times (sign-off's modes hold
``test_mode`` low). A fresh review of the gate change, working its cases
through the specification and the RTL, found two faults (design review,
"Clock-gate enables of release 1.3"):

- G1: the register file's ``clk`` gate took the stall from ``res_ready``
  through the banks' overflow and saturation flags, and missed its gating
  setup check by 0.21 ns after the tree and 0.17 ns at global route on that
  build's databases. The gate can then stay closed in the cycle in which a
  saturation is to be noted. The two flags moved to the always-enabled gate
  and the enable keeps only register terms (36de8b7).
- G2: the specification's stall section still put the stall in the input
  gate's enable, which would have brought back the lost tracks of review
  finding R1. It now names both gates among those the stall leaves open.

The first closing build was stopped in detailed routing, and a second one
started from a clean checkout at 36de8b7.

Closing build
-------------

The second closing build runs ``make signoff`` in a clean checkout at
36de8b7. Its results are not in this record yet.

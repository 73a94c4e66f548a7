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

The second closing build ran ``make signoff`` in a clean checkout at 36de8b7
(``build/`` empty, 8 threads). The flow reached GDS. Its own scripts passed.
Beside it, once the final database existed, we ran sign-off on every group
but DRC and the rebuilt views with its own output folder
(``runs/excerpts/release13_partial_signoff.txt``). That run gives SIGNOFF
FAIL: 24 groups passed and goals 6 of 6, and routing, LVS, parasitics and
electrical failed. ``make signoff`` itself had not reached the sign-off
command when this record was written, so no ``--record`` and no release run
were made.

- The tree after sizing: 1,341 clock buffers, 1,332 changes in 2 passes
  (353 ``_2``, 565 ``_4``, 414 ``_8`` and 9 ``_16`` leaves). Depth padding
  now gives every ``clk`` sink 12 levels, one more than in 1.2, since the
  register file has one more gate branch.
- After the tree +0.12 ns setup, TNS 0. Global route: -0.01 ns on the
  ``test_mode`` recovery path that only the flow times, overflow 0, clock
  check 15 of 15.
- Detailed route in 18 minutes. The ECO stage kept round 2 of 3: setup
  +0.192 ns at slow, hold +0.051 ns at fast, 0 slew and capacitance pins and
  2 fanout pins on its own count, 0 routing violations.

Failures of that sign-off run:

- routing, LVS and parasitics fail on one net. ``clknet_0_clock_trunk_029915``,
  the net below the trunk's last buffer, which carries the double-width rule,
  is open: ``clock_depth_029948/A`` on Metal1 at (1167.65, 720.30) um does not
  reach ``clkbuf_0_clock_trunk_029915/X``, with two Metal4 minimum-area
  violations at x = 1167.36 um on the same net. The router and the ECO both
  reported 0 violations. The cause was not found in this session.
- electrical fails ``port_buffers``: the ``hclk`` port meets logic with no
  buffer between. Release 1.2 passed it. ``hclk`` now drives two clock gates,
  the register file's gate and the new always-enabled gate of its
  synchronizers, and ``hclk`` sinks sit at 3 and 4 levels. That a gate now
  hangs on the port net itself is read from these figures and was not
  checked in the database.

Figures of the second closing build, from the sign-off run above and the own
scripts of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 build
     - goal
   * - power, workload
     - 37.26 mW
     - 30.675 mW
     - at most 32.0 mW
   * - clock network (tree and gates)
     - 13.21 mW
     - 8.08 mW
     -
   * - registers
     - 11.18 mW
     - 9.74 mW
     -
   * - SRAMs
     - 9.48 mW
     - 9.48 mW
     -
   * - logic
     - 3.39 mW
     - 3.37 mW
     -
   * - cell area (sign-off)
     - 723,592 um2
     - 683,930 um2
     - at most 740,000 um2
   * - standard cells (make utilization)
     - 35,797
     - 35,539
     - at most 36,000
   * - clock tree cells
     - 1,764
     - 1,824
     -
   * - hold buffers, share
     - 332, 0.75%
     - 177, 0.42%
     - under 8%
   * - utilization, final
     - 62.88%
     - 61.22%
     -
   * - setup WNS func, slow / typ / fast
     - +0.159 / +1.693 / +2.388 ns
     - +0.192 / +1.592 / +2.359 ns
     - met
   * - hold WNS func, slow / typ / fast
     - +0.237 / +0.125 / +0.052 ns
     - +0.210 / +0.117 / +0.051 ns
     - at least +0.020 ns
   * - setup WNS shift, slow / typ / fast
     - +3.723 / +5.037 / +5.800 ns
     - +4.070 / +5.294 / +5.984 ns
     - met
   * - hold WNS shift, slow / typ / fast
     - +0.237 / +0.125 / +0.052 ns
     - +0.210 / +0.117 / +0.051 ns
     - at least +0.020 ns
   * - clock insertion, spread, skew (make clock-check)
     - 2.223, 0.444 ns skew
     - 2.230, 0.432, 0.458 ns
     - 2.7, 0.6, 0.6 ns
   * - clk levels, port window
     - 11, 0.17 ns
     - 12, 0.273 ns
     - equal, 0.5 ns
   * - routed wirelength (sign-off)
     - 2,542,282 um
     - 2,585,700 um
     -
   * - global-route overflow
     - 0
     - 0
     -

The clock tree by level in the new build (``runs/excerpts/release13_power/``,
tables of ``make power-activity`` on that sign-off run): the leaves take
1.26 mW of internal power in place of 5.60 mW, and the 325 buffers above
them at level 11 now drive 67.3 fF on average in place of 119.2 fF.

Largest consumers left (``power_groups.txt`` there): the eight SRAMs
9.48 mW, the 6,108 ``sg13g2_sdfrbpq_1`` 9.22 mW, the 492 ``sg13g2_buf_16``
of the upper tree 4.99 mW and the 565 ``sg13g2_buf_4`` leaves 1.51 mW.

Not run: DRC with the kit's extra rules, the rebuilt views, ``--record`` and
the release run. ``make handoff`` had started and its port check had not
reported.

.. image:: release13_layout.png

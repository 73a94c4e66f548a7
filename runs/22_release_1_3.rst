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

Second closing build
--------------------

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
  reported 0 violations. The cause is in the next section.
- electrical fails ``port_buffers``: the ``hclk`` port meets logic with no
  buffer between. Release 1.2 passed it. ``hclk`` now drives two clock gates,
  the register file's gate and the new always-enabled gate of its
  synchronizers, and ``hclk`` sinks sit at 3 and 4 levels. That a gate now
  hangs on the port net itself was read from these figures then, and is
  confirmed in the next section.

Figures of the second closing build, from the sign-off run above and the own
scripts of ``make signoff``, beside those of the released build (third
closing build, below):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - build at 36de8b7
     - release 1.3 (b8c7c7f)
     - goal
   * - power, workload
     - 37.26 mW
     - 30.675 mW
     - 30.695 mW
     - at most 32.0 mW
   * - clock network (tree and gates)
     - 13.21 mW
     - 8.08 mW
     - 8.11 mW
     -
   * - registers
     - 11.18 mW
     - 9.74 mW
     - 9.74 mW
     -
   * - SRAMs
     - 9.48 mW
     - 9.48 mW
     - 9.48 mW
     -
   * - logic
     - 3.39 mW
     - 3.37 mW
     - 3.37 mW
     -
   * - cell area (sign-off)
     - 723,592 um2
     - 683,930 um2
     - 683,978 um2
     - at most 740,000 um2
   * - standard cells (make utilization)
     - 35,797
     - 35,539
     - 35,540
     - at most 36,000
   * - clock tree cells
     - 1,764
     - 1,824
     - 1,825 (with the hclk port buffer)
     -
   * - hold buffers, share
     - 332, 0.75%
     - 177, 0.42%
     - 171, 0.41%
     - under 8%
   * - utilization, final
     - 62.88%
     - 61.22%
     - 61.22%
     -
   * - setup WNS func, slow / typ / fast
     - +0.159 / +1.693 / +2.388 ns
     - +0.192 / +1.592 / +2.359 ns
     - +0.293 / +1.645 / +2.388 ns
     - met
   * - hold WNS func, slow / typ / fast
     - +0.237 / +0.125 / +0.052 ns
     - +0.210 / +0.117 / +0.051 ns
     - +0.209 / +0.117 / +0.051 ns
     - at least +0.020 ns
   * - setup WNS shift, slow / typ / fast
     - +3.723 / +5.037 / +5.800 ns
     - +4.070 / +5.294 / +5.984 ns
     - +3.975 / +5.246 / +5.956 ns
     - met
   * - hold WNS shift, slow / typ / fast
     - +0.237 / +0.125 / +0.052 ns
     - +0.210 / +0.117 / +0.051 ns
     - +0.209 / +0.117 / +0.051 ns
     - at least +0.020 ns
   * - clock insertion, spread, skew (make clock-check)
     - 2.223, 0.444 ns skew
     - 2.230, 0.432, 0.458 ns
     - 2.254, 0.430, 0.456 ns
     - 2.7, 0.6, 0.6 ns
   * - clk levels, port window
     - 11, 0.17 ns
     - 12, 0.273 ns
     - 12, 0.270 ns
     - equal, 0.5 ns
   * - clock slew at typical, worst pin (sign-off)
     - not read
     - not read
     - 88.6 ps
     - 150 ps
   * - routed wirelength (sign-off)
     - 2,542,282 um
     - 2,585,700 um
     - 2,588,060 um
     -
   * - global-route overflow
     - 0
     - 0
     - 0
     -

The clock tree by level in the released build (``runs/excerpts/release13_power/``,
tables of ``make power-activity`` on its ``make signoff`` run): the leaves
take 1.26 mW of internal power in place of 5.60 mW, and the 325 buffers above
them at level 11 drive 67.4 fF on average in place of 119.2 fF. The build at
36de8b7 gave the same figures within 0.1 fF.

Largest consumers left (``power_groups.txt`` there, released build): the
eight SRAMs 9.48 mW, the 6,104 ``sg13g2_sdfrbpq_1`` 9.20 mW, the 492
``sg13g2_buf_16`` of the upper tree 5.01 mW and the 566 ``sg13g2_buf_4`` of
the tree 1.51 mW.

The two faults
--------------

Both were read in the databases of the build at 36de8b7.

- The open net. Its wire in the routed database (before the ECO) was whole.
  The ECO's first round did not touch the net (it is in none of the rounds'
  lists of rerouted nets), but the router's repair passes ripped it up and
  wrote it again, and the Metal4 segment from the Metal5 via at
  (1167.36, 712.74) down to the via stack on ``clock_depth_029948/A`` at
  (1167.36, 720.30) came out as a path of one point:
  ``NEW Metal4 ( 1167360 712740 200 )``. Both via landings were left alone,
  which gave the two minimum-area violations. The router counted the net as
  routed and reported no violation. ``flow/route_opens.tcl`` now finds a
  path of one point that no via or rectangle follows. The ECO runs it on its
  input and after each round's routing, routes such nets again from their
  guides, up to three times, and counts any left as routing violations; the
  kept database may have none. On the 36de8b7 build's final database it
  finds this net and no other, and none in that build's routed database or
  in release 1.2's final one. Its wire destroyed and routed again, the net
  closed in 2 min 21 s (``runs/excerpts/release13_route_opens.txt``).
- The port buffer. The ``hclk`` port's net held the two clock gates' clock
  pins and nothing else. In release 1.2 it held one gate's clock pin, and
  ``port_buffers`` passed; how sign-off told the two apart was not read. ``flow/clock_trunk.tcl`` now puts one buffer
  beside the ``hclk`` pin, in front of both gates, and ``flow/post_cts.tcl``
  sizes it by the leaves' rule: ``clock_hclk_port29924``, a
  ``sg13g2_buf_4``. On the placement of the 36de8b7 build the tree then
  gave +0.12 ns setup, global route +0.11 ns and hold +0.05 ns, with no
  overflow.

Both fixes are in b8c7c7f. ``scripts/cell_classes.tcl`` stopped on the new
buffer as an unknown inserted cell, and now counts it in the clock tree.

Third closing build and release
-------------------------------

The third closing build ran ``make signoff`` in a clean checkout at b8c7c7f
(``build/`` empty, 8 threads) beside the lock. The flow reached GDS with the
stage times: global placement 4.4 min, clock tree 1.9, global route 4.4,
detailed route 20.2, ECO 23.7 and the final report 2.7.

.. code-block:: text

   clock trunk: clock_hclk_port29924 at 739.7 1350.8 um drives 2 hclk loads
   clock size: 1332 changes in 2 passes over 1341 clock buffers; 353 sg13g2_buf_2, 565 sg13g2_buf_4, 414 sg13g2_buf_8, 9 sg13g2_buf_16
   clock size: 1 changes in 2 passes over 1 clock buffers; 1 sg13g2_buf_4
   eco: round 0, setup at slow WNS 0.411 TNS 0.000, hold at fast WNS -0.005 TNS -0.005, hold with scan free -0.005, slew 34, capacitance 0, fanout 8, clock pins over 0.30 ns 0
   eco: round 0, 0 nets with an open segment
   eco: round 2, setup at slow WNS 0.293 TNS 0.000, hold at fast WNS 0.051 TNS 0.000, hold with scan free 0.051, slew 0, capacitance 0, fanout 1, clock pins over 0.30 ns 0
   eco: round 2 kept (5_4_eco_2), 1420 s in all

Every own script passed, and sign-off failed only ``rebuilt``, since the
committed views were still release 1.2's. That run was stopped; the views of
this build (``make views``) were committed at de71a00, and ``make signoff``
ran again in the same checkout at de71a00, on the same build, whose flow
stages were up to date. It gave SIGNOFF PASS with 30 groups passed and
``goals`` 6 of 6, DRC with the kit's extra rules in 3,899 s, LVS 10 of 10,
routing with 0 of 36,137 signal nets open, and electrical 19 of 19 with 0
ports meeting logic without a buffer:

.. code-block:: text

   SUMMARY check_floorplan: 34 passed, 0 failed
   SUMMARY check_clock: 15 passed, 0 failed
   SUMMARY check_hold_share: 5 passed, 0 failed
   SUMMARY check_utilization: 9 passed, 0 failed
   PORT-CHECK PASS: 29 ports (165 bits) and supplies ['VDD', 'VSS'] agree in 4 views; every signal pin of the LEF has its antenna figure; the LEF's 167 pins (177 supply shapes among them) and its size of 1779.36 by 1373.4 um equal those of views/release_1.1/vtx.lef
   VIEW-TIMING PASS: every port check agrees within 1 ps or 1%
   figures: ... cell_area_um2=6.8398e+05 wire_length_um=2.5881e+06 power_mw=30.695 period_ns=7.128 setup_slack_ns=0.29279 hold_slack_ns=0.050855 ...
   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, levels, faults, record

Four-state simulation and scan shift (8 chains, 937 bits each, 0 errors)
passed, and the netlist gives the frozen outline. Its ``--record`` wrote the
``vtx`` rows of ``runs/signoff.csv``, committed at 3834e76
(``runs/excerpts/release13_make_signoff.txt``).

The release run, ``signoff run signoff/vtx.toml --release --out
build/signoff/release`` at 3834e76 in the same checkout and on the same
build, gave SIGNOFF PASS with 31 groups passed, ``lock`` 3 of 3, ``rebuilt``
3 of 3, ``record`` 20 of 20 and ``goals`` 6 of 6, in 8 min 42 s
(``runs/excerpts/release13_signoff.txt``). It left the kit's extra DRC rules
out, as the command does for a release of over 10,000 cells; the ``make
signoff`` run above ran them and passed. Density was not checked, and the
SRAMs are black boxes in DRC and LVS. Release 1.3 is commit 3834e76.

Upper tree: two more sizing attempts
------------------------------------

The buffers above the leaves still are ``sg13g2_buf_16``, where the trunk,
depth and gate buffers were to take a size by their load too. Sizing every level by the leaves' rule was the first attempt
(Trials). Two more were made on the third closing build's flow (b8c7c7f)
in a scratch checkout at 6 threads, neither kept:

- Each buffer that drives only leaves (330 of them) sized by the same
  lumped rule: 224 became ``sg13g2_buf_2``, 105 ``sg13g2_buf_4`` and one
  ``sg13g2_buf_8``. At global route, with placement estimates, insertion
  rose from 2.158 to 2.430 ns, spread from 0.313 to 0.685 ns and skew from
  0.390 to 0.757 ns, against 0.6 ns. Rejected there: the small drivers on
  the clusters' nets make unlike branch delays.
- The same 330 buffers all set to ``sg13g2_buf_8``, the smallest size whose
  limit covers the largest load of that level, so that the level stays
  alike. At global route: spread 0.386 ns and skew 0.462 ns, setup -0.03 ns
  after repair. Taken to GDS: ECO round 3 kept with setup +0.214 ns and hold
  +0.050 ns; ``make clock-check`` on the final database gave insertion
  2.279 ns, spread 0.521 ns and skew 0.550 ns (against 0.430 and 0.456 in
  the release); sign-off's power group alone (own output folder) read
  29.948 mW, 0.75 mW under the release. No whole sign-off was run on it.

The third attempt saves 2.4% of the power for 0.09 ns of the 0.6 ns skew
limit, and taking it would need another closing build; the goal of 32.0 mW
is met without it. It is left for a later release, and sizing the buffers
above the leaves stays open, with the figures above.

.. image:: release13_layout.png

Clock trunk and equal clock depth
=================================

Cause
-----

The plan puts every core clock sink, the SRAM clock pins included, below the
same number of gates and buffers, fed by a trunk that we place from the
southwest pin along the south band and up the spine. The flow's tree did
neither. The tree builder ran from the pin on all of ``clk``, put its own
root segments across the die, balanced the gated branches with 43 delay
buffers, and built below each of the 112 clock gates a tree whose depth
follows the size and spread of the gate's group. ``flow/clock_fanout.tcl``
adds one more level under 16 roots. The sinks sat at 8 to 15 levels.

The clock check also measured skew only as the spread of late insertion
delay. The specification's skew is the timer's skew between launching and
capturing registers as well. OpenSTA's ``report_clock_skew`` cannot stand in
for it here: its worst setup pair ends at a clock gate's enable, whose
capture clock is the gate's own clock pin ahead of its branch, and it adds
the clock uncertainty.

.. code-block:: text

   report_clock_skew -setup (present tree)
     2.350 source latency u_kernel.req_valid[0]$_DFF_PN0_/CLK ^
    -1.231 target latency u_scan.g_buffer_gate[0].touched_gate.u_gate/CLK ^
     0.210 clock uncertainty
    -0.094 CRPR
     1.234 setup skew

Check
-----

``scripts/check_clock.tcl`` now reports both figures against 0.6 ns, beside
insertion delay and levels:

- ``clk_insertion_spread_ns``, the late arrival at the latest core sink less
  that at the earliest;
- ``clk_skew_ns``, the worst pair among the launch and capture pins of the
  five worst setup and five worst hold paths of every endpoint (about 38,000
  pairs). A pair's skew is the launch's late arrival less the capture's
  early one, or the capture's late less the launch's early, whichever is
  larger, less the common path pessimism (late less early arrival at the
  last pin that both clock paths share). Clock gate enables and ports are
  left out.

On the present tree (``build/flow``, 4_cts.odb):

.. code-block:: text

   PASS clk_insertion_max_ns 2.528 <=2.70
   PASS clk_insertion_spread_ns 0.510 <=0.60
   PASS clk_skew_late_early_ns 0.702 none
   FAIL clk_levels 8..15 equal
   PASS clk_skew_ns 0.427 <=0.60
       hold, launch u_scan.r6_payload\[186\]$_DFF_P_/CLK, capture
       u_peak_list.g_slot\[11\].data\[50\]$_DFF_P_/CLK, common path credit 0.080 ns
       39087 launch and capture pairs

``make clock-check-bad`` runs the ``clock_delay`` case of
``tests/checks/demo.sh`` (four delay cells in front of one SRAM clock pin):

.. code-block:: text

   demo clock_delay: check_clock exit 2, PASS clk_skew_ns 0.427 <=0.60 -> FAIL clk_skew_ns 3.139 <=0.60
   FAIL clk_insertion_spread_ns 3.207 <=0.60      (same run)

Fix
---

- ``flow/clock_trunk.tcl``, a hook before the tree, finds the south band,
  the spine and the middle band from the SRAMs and places four
  ``sg13g2_buf_16`` 495 um apart, beside the pin, in the south band, in the
  spine beside the bank 0 row and at the middle of the middle band. The
  last one, the tap, drives the 112 gates. The tree builder then runs with
  ``-clk_nets`` on the tap net and on the output net of every clock gate,
  and with its delay buffers off (``-delay_buffer_derate 0``).
- ``flow/clock_depth.tcl``, after ``flow/clock_fanout.tcl``, walks the tree
  from the pin and gives every branch that is shallower than the deepest the
  missing levels as ``sg13g2_buf_16`` at its top, in front of the loads that
  share the shortfall: 40 buffers, every sink at 13 levels.

Two things had to be found first. ``insert_buffer`` marks its cells as timing
repair's, and the tree builder then skips the tap net (``CTS-0105 Net
"clock_trunk_027563" already has clock buffer``), so the trunk buffers are
marked as netlist cells. The tree builder reads ``-clk_nets`` as one word,
so the escaped brackets of the gate nets must reach it unquoted
(``CTS-0056``).

Attempts
--------

Each ran from the placement of ``build/flowE`` with the committed settings
(``LAYER_PARASITICS_FILE``, the repair margins), in build folders of their
own. Figures of the clock check, slow corner, placement parasitics.

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion (ns)
     - spread (ns)
     - skew (ns)
     - levels
     - setup WNS, tree / global route (ns)
   * - 1: six trunk buffers 297 um apart, padding with ``sg13g2_buf_4``
     - 2.818
     - 0.484
     - 0.530
     - 15
     - -0.004 / not run
   * - 2: four trunk buffers, padding with ``sg13g2_buf_16``
     - 2.649
     - 0.549
     - 0.563
     - 13
     - +0.052 / +0.200
   * - 3: as 2, every gate moved to the centre of its registers
     - 2.484
     - 0.512
     - 0.458
     - 13
     - +0.014 / -0.266
   * - 4: as 2, middle-band gates moved, one-pin padding as ``sg13g2_buf_2``
     - 2.558
     - 0.492
     - 0.462
     - 13
     - +0.072 / -0.121
   * - 5: as 2, one-pin padding as ``sg13g2_buf_2``
     - 2.677
     - 0.555
     - 0.563
     - 13
     - +0.02 / stopped

In attempt 1 the ``sg13g2_buf_4`` padding drove gates up to 480 um away and
took 0.22 and 0.31 ns, and the latest register was 2.818 ns. The trunk
took 0.90 ns to the tap, against 0.78 ns with four buffers.

Moving the gates (3 and 4) shortened the peak-list branches, whose gates
the placer leaves in the spine up to 670 um from their registers. At global
route, though, bank 1's SRAM capture registers were clocked 0.4 to 0.6 ns
after the sums that they feed (``read_data_0[1]`` to ``a3_sum[8]`` and to
``a3_saturated``, -0.27 and -0.12 ns), and with global-route parasitics the
spread was 0.700 and 0.617 ns, against 0.595 ns for attempt 2. Smaller
one-pin padding (5) moved the earliest register, ``u_output.res_valid``,
later by 0.06 ns, but the latest too, to 23 ps under the limit, so its
global route was stopped. Attempt 2 is kept. The committed scripts rebuilt
it with the padding buffers at their loads' pins rather than at the cell
centres, and the tables below are of that rebuild.

Before and after
----------------

The present tree is built with ``flow/config.mk`` as committed, the trunk
with the two scripts, ``PRE_CTS_TCL`` and the tree builder's flags in a
private copy of the settings, both from the same placement.

.. list-table::
   :header-rows: 1

   * - after the tree (post_cts.tcl)
     - present tree
     - trunk
   * - insertion, latest / earliest (ns)
     - 2.551 / 2.091
     - 2.648 / 2.064
   * - spread of insertion (ns)
     - 0.460
     - 0.584
   * - skew, launch and capture pairs (ns)
     - 0.442
     - 0.563
   * - late maximum less early minimum (ns)
     - 0.659
     - 0.781
   * - levels
     - 9 to 15
     - 13
   * - setup WNS / TNS, slow (ns)
     - +0.101 / 0
     - +0.052 / 0
   * - hold WNS, slow / fast (ns)
     - +0.176 / +0.050
     - +0.182 / +0.049
   * - setup WNS, fast (ns)
     - +2.180
     - +2.164
   * - clock buffers on sink paths, area
     - 1,822, 82,646 um2
     - 1,822, 82,646 um2
   * - dummy loads of the tree builder
     - 562, 4,233 um2
     - 562, 4,233 um2
   * - hold buffers
     - 192
     - 250
   * - port-register window (ns)
     - 0.103
     - 0.349

.. list-table::
   :header-rows: 1

   * - after global route
     - present tree
     - trunk
   * - setup WNS / TNS, slow (ns)
     - +0.034 / 0
     - +0.134 / 0
   * - hold WNS / TNS, fast (ns)
     - +0.022 / 0
     - +0.046 / 0
   * - buffers added by repair for setup / hold
     - 109 / 53
     - 104 / 3
   * - hold buffers in all, share of cell area
     - 490, 8,147 um2, 1.05%
     - 485, 7,949 um2, 1.03%
   * - overflow
     - 0
     - 0
   * - clock check (placement parasitics): insertion / spread / skew (ns)
     - 2.551 / 0.460 / 0.442
     - 2.648 / 0.584 / 0.561
   * - global-route parasitics: insertion / spread / skew (ns)
     - 2.610 / 0.648 / 0.592
     - 2.639 / 0.585 / 0.539
   * - same, capacitance times 1.12 (ns)
     - 2.730 / 0.690 / 0.618
     - 2.752 / 0.632 / 0.588

The flow's reports give setup at the slow corner and hold at the fast one,
where each binds. The last two rows come from a session of their own that
routes the database of the stage again and measures as the clock check does,
first with the platform's capacitance and then with sign-off's 1.12 times it
at the slow corner.

With the trunk, every core sink sits at 13 levels and both skew figures and
the insertion delay are within the limits after the tree and at global
route as the clock check measures them, and setup at global route improves
by 0.10 ns. The spread is mostly one register: ``u_output.res_valid`` is
the only register of its gate, gets no tree from the tree builder, and
reaches 13 levels through four padding buffers of 0.10 to 0.16 ns, against
0.13 to 0.23 ns for a level of the tree, so it sees the clock 0.26 to
0.35 ns before the mean. The latest registers are the peak-list slots and
``u_scan.room``, whose gates sit far from them.

Open
----

- With sign-off's wire capacitance on global-route parasitics the trunk
  misses insertion by 52 ps (2.752 ns) and spread by 32 ps (0.632 ns), where
  the present tree misses all three figures (2.730, 0.690, 0.618 ns). The
  clock check reads placement parasitics with the platform's capacitance.
  On the present tree that was 0.06 to 0.19 ns kinder than global route, on
  the trunk within 0.02 ns. Three attempts to shorten the long branches or
  to slow the short one did not hold: 3 and 4 lost setup and spread at
  global route, and 5 left 23 ps of insertion delay after the tree.
- The port-register window grows from 0.103 to 0.349 ns, under 0.5 ns,
  because ``u_output.res_valid`` drives a result port.
- Hold buffers after the tree rise from 192 to 250. After global route
  there are 485, against 490 before.
- Not run: detailed routing, the flow's finish stage and sign-off on the
  trunk; clock pin slew at the typical corner; the shift mode.
- The clock check on a routed database read no parasitics, because the timer
  takes extracted ones only from a SPEF file, and counted antenna diodes on
  clock nets as stray loads. Both are fixed. On the routed database of the
  committed flow it now reads 2.425 ns insertion, 0.578 ns spread and
  0.535 ns skew (extracted, platform capacitance).

The final tree at sign-off's RC
-------------------------------

``make clock-check`` now reads the final routed database, extracted with
sign-off's capacitance scale at the slow corner, in place of the tree's
database with placement estimates. On the routed layout of the RC-corner
trial of run record 16 (present tree, before the ECO stage):

.. code-block:: text

   PASS clk_insertion_max_ns 2.687 <=2.70
   FAIL clk_insertion_spread_ns 0.677 <=0.60
   FAIL clk_levels 9..15 equal
   FAIL clk_skew_ns 0.711 <=0.60
   PASS clk_port_window_ns 0.196 <=0.50

So the present tree misses both skew figures once routed and extracted, and
the trunk above misses insertion and spread at the same capacitance at global
route. The trunk is not in the flow (``flow/clock_trunk.tcl`` and
``flow/clock_depth.tcl`` are kept for the next tree run), and the closing run
builds the present tree.

Clock trunk on the upper metals
===============================

Cause
-----

The trunk of run record 15 (attempt 2) put every core sink at 13 levels, but
at global route with sign-off's 1.12 capacitance it read 2.752 ns of
insertion and 0.632 ns of spread. We traced its clock paths on its tree
(``build/flowCK`` of the main checkout, ``4_cts.odb``, placement parasitics
at sign-off's scale, ``scripts/analysis/clock_paths.tcl``) to see where the
delay goes. The latest register, a peak-list slot, and the earliest,
``u_output.res_valid``, whose path shares the first seven stages:

.. code-block:: text

   u_peak_list.g_slot[1].data[24]$_DFF_P_/CLK at 2.744 ns
     instance                                         cell              cell   wire     um  arrival
     clock_trunk_027570                               sg13g2_buf_16    0.132  0.059    502    0.226
     clock_trunk_127571                               sg13g2_buf_16    0.163  0.060    503    0.449
     clock_trunk_227572                               sg13g2_buf_16    0.162  0.043    407    0.654
     clock_trunk_327573                               sg13g2_buf_16    0.144  0.020    240    0.819
     clkbuf_0_clock_trunk_027563                      sg13g2_buf_16    0.133  0.017    389    0.970
     clock_depth_027606                               sg13g2_buf_16    0.119  0.000      6    1.089
     clkbuf_1_1_0_clock_trunk_027563                  sg13g2_buf_16    0.115  0.044    518    1.249
     clkbuf_2_2_0_clock_trunk_027563                  sg13g2_buf_16    0.154  0.068    352    1.471
     clkbuf_4_10__f_clock_trunk_027563                sg13g2_buf_16    0.183  0.127    911    1.780
     u_peak_list.g_slot\[1\].slot_gate.u_gate         sg13g2_slgcp_1   0.345  0.004     69    2.129
     clkbuf_0_u_peak_list.g_slot\[1\].slot_clk        sg13g2_buf_16    0.227  0.063    686    2.420
     clkbuf_3_6_0_u_peak_list.g_slot\[1\].slot_clk    sg13g2_buf_16    0.181  0.011    136    2.613
     clkbuf_4_12__f_u_peak_list.g_slot\[1\].slot_clk  sg13g2_buf_16    0.127  0.004    217    2.744
   u_output.res_valid$_DFF_PN0_/CLK at 2.127 ns
     ...
     clkbuf_4_15__f_clock_trunk_027563                sg13g2_buf_16    0.179  0.031    608    1.646
     clock_depth_427610                               sg13g2_buf_16    0.136  0.001     20    1.783
     clock_depth_327609                               sg13g2_buf_16    0.100  0.000      8    1.884
     clock_depth_227608                               sg13g2_buf_16    0.095  0.000      7    1.979
     u_output.control_gate.u_gate                     sg13g2_slgcp_1   0.147  0.000     16    2.127

Three things set the figures:

- Wire resistance. The estimate charges clock wires with the platform's
  clock value, 2.49 ohm/um, about that of Metal2. The platform's
  ``setRC.tcl``, which global route's estimate also uses, gives Metal2
  2.54 ohm/um, Metal3 1.54, Metal4 0.63 and Metal5 0.68. With only the clock
  wire value changed to that of Metal4 and Metal5, the same tree reads
  2.178 ns in place of 2.744 ns, and its spread falls from 0.58 to 0.40 ns.
- Levels. Four trunk buffers and the tree builder's root take 0.97 ns before
  the first branch, and each level costs 0.10 to 0.35 ns.
- The clock gates. ``sg13g2_slgcp_1`` adds about 4.6 ps per fF at the slow
  corner. Across the 112 gates its delay grew from 0.21 to 0.35 ns as the
  wire to the tree builder's first buffer below it grew from 4 to 86 um. The
  lone register's padding sat above its gate, so the gate drove the register
  alone (0.147 ns) and each padding buffer drove one input.

Fix
---

- ``flow/clock_trunk.tcl`` places two ``sg13g2_buf_16``, one beside the pin
  and one at the tap, so that one buffer drives the 1,486 um of the trunk.
  The tree builder moves the tap's buffer to the root of its tree at
  (908, 688) wherever it stands. In a first trial we placed it 743 um along
  the south band, and it was moved all the same. The tree builder runs
  without ``-repair_clock_nets``: in that trial the repair buffered the long
  trunk net at (507, 454), on a straight line across the west SRAM column,
  where Metal4 is blocked.
- ``flow/clock_routing.tcl`` sets ``set_routing_layers -clock Metal4-Metal5``.
  Global route applies this to the clock nets that drive no register: the
  trunk, the tree above the gates, the padding and the upper levels below
  each gate. The trunk's four nets (pin, trunk, tap, the root's net) also get
  a rule of double width and spacing on Metal4 and Metal5.
  ``flow/route_layers.tcl`` sets the same layers before global route, and
  ``flow/layer_rc.tcl`` estimates clock wires with ``set_wire_rc -clock
  -layers {Metal4 Metal5}`` per corner, after the layer values are scaled.
- ``flow/clock_gate_buffers.tcl`` moves the first buffer below each clock
  gate beside it (113 buffers), so that the buffer drives the longer wire.
- ``flow/clock_depth.tcl`` puts a lone register's padding between its gate
  and the register, so that the gate drives a buffer as the others do.
- ``VTX_CLOCK_LAYERS = Metal4 Metal5`` in ``flow/config.mk`` carries the
  layers to every stage.

The first trial put the spacing rule on all 46 nets above the gates. Global
route then ran a round of 30 iterations for each rule that it gave up at the
channel mouths by the west SRAM column, where this placement leaves about 40
overflow with any tree:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_depth_2529502
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_0__leaf_clock_trunk_029442
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_depth_2429501

We stopped it after 100 iterations and three dropped rules. With the rule on
the trunk alone, global route took 190 s, dropped nothing and left 40
overflow, against 39 for the present tree on the same placement. The route
guides put the upper nets where they were meant to be: the trunk nets run
95% of their guide length on Metal4 and Metal5, the 112 nets driven by the
gates' first buffers 80%, and the 1,353 leaf nets 9%.

Runs
----

Every run starts from the placement of the closing build at commit 93ab813,
copied to ``build/flow`` of this branch. The attempt ran there with the
scripts of f73f619 and the settings of 8a68795 from a private configuration.
The wired flow of 8a68795 and that of da70638 rebuilt the same tree (the same
``4_1_cts.odb`` checksum), and both gave the same figures at global route
(setup +0.03 ns, hold +0.05 ns, 40 overflow, and the clock figures below). The present tree on this placement is the closing build's own
``4_cts.odb`` and ``5_1_grt.odb``.

The clock check after the tree is ``scripts/check_clock.tcl`` with the flow's
``LAYER_PARASITICS_FILE``. The global-route rows come from
``scripts/analysis/global_route_clock.tcl``, which routes the stage's
database again and runs the check's own measurement twice, with the
platform's capacitance and with ``flow/layer_rc.tcl``. It gives attempt 2 of
run record 15 (``build/flowCK``, e665792) its recorded 2.752, 0.632 and
0.588 ns again. Setup and hold after the tree are per corner with placement
parasitics. Those at global route are the flow's last report of the stage,
whose worst setup is at slow and worst hold at fast.

.. list-table::
   :header-rows: 1

   * - after the tree
     - present tree, same placement
     - run record 15, attempt 2
     - this attempt
   * - insertion, latest / earliest (ns)
     - 2.576 / 2.198
     - 2.648 / 2.064
     - 2.030 / 1.757
   * - spread of insertion (ns)
     - 0.378
     - 0.584
     - 0.273
   * - skew, launch and capture pairs (ns)
     - 0.438
     - 0.563
     - 0.355
   * - levels
     - 7 to 13
     - 13
     - 11
   * - setup WNS / TNS, slow (ns)
     - +0.034 / 0
     - +0.052 / 0
     - +0.232 / 0
   * - hold WNS, fast (ns)
     - +0.050
     - +0.049
     - +0.051
   * - hold buffers
     - 173
     - 250
     - 117
   * - port-register window (ns)
     - 0.111
     - 0.349
     - 0.124

This attempt's placement figures already use the Metal4 and Metal5 clock
values and the others the platform's clock value, so this table compares the
trees only roughly. Global route compares them on the same terms:

.. list-table::
   :header-rows: 1

   * - at global route
     - present tree, same placement
     - run record 15, attempt 2
     - this attempt
   * - setup WNS / TNS (ns)
     - +0.01 / 0
     - +0.134 / 0
     - +0.03 / 0
   * - hold WNS / TNS (ns)
     - +0.05 / 0
     - +0.046 / 0
     - +0.05 / 0
   * - hold buffers, share of cell area
     - 421, 0.88%
     - 485, 1.03%
     - 158, 0.33%
   * - overflow after the first pass
     - 39
     - 0
     - 40
   * - platform capacitance: insertion / spread / skew (ns)
     - 2.443 / 0.798 / 0.895
     - 2.639 / 0.585 / 0.539
     - 1.955 / 0.264 / 0.330
   * - capacitance times 1.12: insertion / spread / skew (ns)
     - 2.549 / 0.816 / 0.918
     - 2.752 / 0.632 / 0.588
     - 2.020 / 0.288 / 0.345
   * - levels
     - 7 to 13
     - 13
     - 11

On the routed layout of run record 16 the present tree read 2.683 ns of
insertion, 0.678 ns of spread and 0.717 ns of skew, with levels 9 to 15.

At sign-off's capacitance the check reads:

.. code-block:: text

   PASS clk_insertion_max_ns 2.020 <=2.70
       latest u_peak_list.g_slot\[3\].data\[62\]$_DFF_P_/CLK
   PASS clk_insertion_min_ns 1.732 none
       earliest u_merge.g_pass\[3\].pass.pending_valid$_DFF_PN0_/CLK
   PASS clk_insertion_spread_ns 0.288 <=0.60
   PASS clk_levels 11..11 equal
   PASS clk_skew_ns 0.345 <=0.60
       hold, launch u_scan.room\[5\]$_SDFF_PP1_/CLK, capture u_peak_list.g_slot\[6\].data\[2\]$_DFF_P_/CLK, common path credit 0.053 ns
   PASS clk_port_window_ns 0.143 <=0.50
       u_output.res_valid$_DFF_PN0_/CLK at 1.769 ns, -0.143 ns from the mean

All four figures meet their limits with at least 0.25 ns to spare. Setup at
global route is 0.02 ns better than the present tree's on the same placement
and 0.10 ns worse than attempt 2's on its own placement. Hold is met, and
timing repair adds 263 fewer hold buffers than for the present tree.
``u_output.res_valid`` is no longer the earliest register.

The latest registers are still peak-list slots. The trace of the latest, from
a route of its own (2.037 ns there, 2.020 ns in the check's), shows a
tap-tree leaf in channel A driving 1,063 um up to slot gates in the spine,
and the gate slower for the slow edge it gets:

.. code-block:: text

   u_peak_list.g_slot[3].data[62]$_DFF_P_/CLK at 2.037 ns
     instance                                         cell              cell   wire     um  arrival
     clock_trunk_029449                               sg13g2_buf_16    0.154  0.070   1512    0.261
     clock_trunk_129450                               sg13g2_buf_16    0.174  0.002    136    0.437
     clkbuf_0_clock_trunk_029442                      sg13g2_buf_16    0.122  0.003    394    0.563
     clkbuf_1_0_0_clock_trunk_029442                  sg13g2_buf_16    0.141  0.013    549    0.717
     clkbuf_2_0_0_clock_trunk_029442                  sg13g2_buf_16    0.140  0.008    200    0.864
     clock_depth_2229505                              sg13g2_buf_16    0.130  0.005    265    0.999
     clkbuf_4_0__f_clock_trunk_029442                 sg13g2_buf_16    0.142  0.059   1063    1.200
     u_peak_list.g_slot\[3\].slot_gate.u_gate         sg13g2_slgcp_1   0.293  0.001     42    1.495
     clkbuf_0_u_peak_list.g_slot\[3\].slot_clk        sg13g2_buf_16    0.203  0.008    452    1.706
     clkbuf_2_1_0_u_peak_list.g_slot\[3\].slot_clk    sg13g2_buf_16    0.163  0.014    403    1.883
     clkbuf_4_4__f_u_peak_list.g_slot\[3\].slot_clk   sg13g2_buf_16    0.144  0.010    242    2.037

Open
----

- The gain at global route rests on the platform's layer values. Sign-off's
  extraction rules give Metal2 to Metal5 the same resistance at minimum
  width (0.44 ohm/um), so once routed only the trunk's double width, the two
  levels fewer and the gate buffers will count. Detailed routing,
  extraction, the ECO stage and sign-off were not run on this tree, so its
  routed figures are unmeasured, and the pending clock rows stay until they
  are.
- The upper clock nets take Metal4, which the spine shares with every
  vertical data wire between the channels and the middle band. Overflow
  after the first pass stayed at 40. The detailed router's count on this
  tree is unmeasured.
- The first trial (rule on all 46 nets above the gates, root repair on) was
  stopped at global route and has no figures there.
- Not measured: the shift mode, the typical corner and the routed clock slew.

Routed trial
------------

A trial build of the flow with the trunk (commit 9901363, which is b10e06f
with the ECO's later commits; 4 threads, not a closing run) ran from a
clean checkout to the final database. Detailed routing ended with 0
violations. The ECO found 4 clock pins over 0.30 ns at slow, hold at
-0.050 ns and 23 slew pins, and its round 2 was clean. On the final
database, at sign-off's RC:

.. code-block:: text

   slow   setup WNS    0.114 ns  TNS     0.000 ns
   fast   hold  WNS    0.050 ns  TNS     0.000 ns
   PASS clk_insertion_max_ns 2.220 <=2.70
   PASS clk_insertion_spread_ns 0.450 <=0.60
   FAIL clk_levels 11..12 equal
   PASS clk_skew_ns 0.446 <=0.60
   PASS clk_port_window_ns 0.171 <=0.50

The ECO's clock-slew buffers add a level below the sinks that they drive, so
equal depth is missed by one level there. Sign-off has not run on this
build.

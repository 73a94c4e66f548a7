Run 28: the scan_en tree, the locked bench's new replay and the closing build
============================================================================

The head of run record 27 missed the project's scan-enable bound on both
layouts, and its sign-off gave no verdict. This record mends the
``scan_en`` tree in the flow, takes the locked bench and limits that now
follow the specification's scan credit, and signs off one closing build of
both layouts.

Locked bench and limits
-----------------------

The locked ``tb/vtx_tb.sv`` now replays the scan credit of the
specification's Event latency section (the pool of an event's peak slots
bounded by its hill room, the lookahead on coming reads), and its ``edges``
run adds the pair whose short event's first row waits one cycle for list
room. The three limits files add the goals ``bench_max_latency_cycles`` and
``bench_max_event_cycles``, each at most 252, so the design file's own
``bench_max_latency_cycles`` goal went (5bdbcc1).

At 5bdbcc1, ``signoff run signoff/vtx.toml --only lock,design,bench``: lock
3 of 3, design 14 of 14, bench 13 of 13 (``bench_event_cycles`` 252). With
the same RTL and bench, at a3bf9f7, ``--only coverage,mutants``: coverage 3 of 3 items, mutants 2 of 2 items
(survivors: main 3, control 91 and 101, as listed in the README).
``make random-start-ci``: 72 of 72 runs, none open.

With the replay mended, ``tb/pending`` had nothing left to list and was
removed, and with it the stand-in: ``tests/bench/edges_replay.patch``,
``make standin-bench`` and ``standin-bench-ci``, its CI step, and GNU patch
in ``.ci/run`` (``make latency-depths-bad`` still applies its patch with it,
outside CI).

The scan_en tree
----------------

On the closing build of run record 27 (fb5ca84) the tree already stood at
``3_3_place_gp``: 986 ``sg13g2_buf_1`` along the net's Steiner tree, up to
70 stages from the port to a leaf net. Timing-driven global placement
buffers every net for fanout, and with ``scan_en``'s setup cut in the flow
(static in both sign-off modes) no repair looked at its delay.
``repair_design`` at ``3_4_place_resized`` left 992 buffers, 15 of them
larger, and 71 stages.

``flow/scan_enable_tree.tcl`` runs last in the global placement hook
(a56a426). It takes every buffer between the ``scan_en`` port and its loads
away (it stops with an error on an inverter), cuts the 6,449 loads (6,448
scan-enable pins and the SRAM access gate) into clusters of at most 8 by
recursive halving of their bounding box along its longer side, and puts a
buffer at each cluster's centre: ``sg13g2_buf_1`` for the loads,
``buf_2``, ``buf_4`` and ``buf_8`` above, level by level, to one root on the
port net. Detailed placement legalizes the buffers with the rest. The depth
is the fewest levels of fanout 8 that hold the loads, whatever the netlist.
In the flow's free-test-input branch of ``constraints/vtx_func.sdc``,
``scan_en``'s setup false path became ``set_max_delay 20.0`` (half of the
shift period), so that no later repair can lengthen the tree past the bound;
``test_mode`` keeps its false path. Sign-off reads the other branch.

On fb5ca84's ``3_3_place_gp.odb``, with placement parasitics at slow and
the check's shift constraints (``scan_en`` free, input delay 0), the worst
scan-enable arrival fell from 29.648 ns to 3.215 ns, with no slew,
capacitance or fanout miss on the new nets. In the builds below
``repair_design`` added one ``buf_8`` on the port net (6 levels).

The first build of a56a426 (both layouts, 8 and 6 threads) routed the
landscape, and its ECO found all 924 tree nets partly annotated. Each net
and its driving buffer were both named ``scan_en_tree_L_I``, and the SPEF
reader looks the name before a node's ``:`` up as an instance first: it
read the net's nodes (``scan_en_tree_1_102:12``) as missing pins of the
buffer (STA-1652) and left every load without parasitics. The build was
stopped in the landscape's ECO and the derivative's detailed route; the nets
are ``scan_en_net_L_I`` from a3bf9f7. That build gave at global route, at
slow, WNS -0.41 ns and TNS -3.22 ns in the landscape at 6.237 ns (run record
27's closing build: -0.29 and -0.83) and +0.17 ns in the derivative, and the
landscape's ECO measured +0.122 ns of setup at slow on the routed database
before its first round.

Closing build
-------------

The closing build ran in a clean checkout at a3bf9f7 with ``build/`` empty:
one ``make signoff`` from 20:39 to 01:37, not stopped and with no step run by
hand. It built one synthesis and both layouts side by side (landscape 8
threads, derivative 6; both final databases by 23:01), ran every own script
on both, both hand-offs, and signed off ``signoff/vtx.toml``,
``signoff/vtx_160.toml`` and ``signoff/vtx_portrait.toml`` side by side with
``--record``. The views that the hand-offs wrote were committed as soon as
each hand-off had built them (109318d for the landscape at 23:22, 404740f
for the derivative at 23:27) and pulled into the checkout; the derivative's
sign-off started at 23:28 and the landscape's two after their own scripts,
so every ``rebuilt`` group read the committed views of this build. CI ran
beside it on the same machine (28 of 28 steps at a3bf9f7 in 34 min 18 s),
and one ``--only electrical`` probe of ``vtx_portrait`` ran in its own
folder (``build/signoff/probe-electrical-portrait``) to see whether an
antenna diode on a full clock net counts as fanout (it does not: pass).

The ECO stage kept round 2 in the landscape and round 3 in the derivative
(``runs/excerpts/head/*_eco_rounds.txt``):

.. list-table::
   :header-rows: 1

   * - ECO, setup at slow / hold at fast (ns), slew faults
     - landscape, 6.237 ns
     - portrait, 7.128 ns
   * - routed database
     - +0.122 / -0.037, 30
     - -0.219 / +0.008, 38
   * - round 1
     - +0.155 / +0.051, 18
     - -0.518 / +0.052, 12
   * - round 2
     - +0.155 / +0.050, 0 (kept)
     - -0.241 / +0.054, 2
   * - round 3
     -
     - +0.078 / +0.052, 0 (kept)

In the derivative, round 1 repaired the bank 3 stall endpoints (-0.220 ns on
``u_control_gate``) and left the scan's ``r3_rise`` and ``r3_fall``
registers at up to -0.518 ns, which rounds 2 and 3 repaired on their
extracted wires.

.. list-table::
   :header-rows: 1

   * - sign-off, slow / typical / fast (ns)
     - landscape, 140.28 MHz
     - landscape, 160.32 MHz
     - portrait, 140.28 MHz
   * - setup, ``func``
     - +0.661 / +1.783 / +2.426
     - +0.155 / +1.292 / +1.935
     - +0.079 / +1.399 / +2.146
   * - setup, ``shift``
     - +4.361 / +5.472 / +6.104
     - +3.470 / +4.581 / +5.213
     - +3.176 / +4.712 / +5.598
   * - hold, both modes
     - +0.200 / +0.110 / +0.050
     - the same
     - +0.151 / +0.124 / +0.052
   * - power, workload (mW); static IR drop
     - 31.51; 0.05%
     - 35.98; 0.06%
     - 29.91; 0.08%
   * - routed wire length (um)
     - 2,733,614
     - the same
     - 2,623,956
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Each sign-off passed 30 groups (frozen, levels, faults and record not
applicable), with DRC and the kit's extra rules (7,155 s, 7,394 s and
5,435 s on the shared machine), LVS 10 of 10, slack 42 of 42 and goals 10
of 10 (``runs/excerpts/head/signoff_items.txt``). ``make signoff`` ended at
01:37 with "make signoff failed: portrait-checks", for the clock check
below. The record is 2ff6b9a.

Own scripts of ``make signoff`` on the closing build
(``runs/excerpts/head/``):

.. list-table::
   :header-rows: 1

   * - script
     - landscape
     - portrait
   * - ``make scan-enable`` (bound 28.0 ns)
     - 3.512 ns (margin +24.488 ns)
     - 3.829 ns (margin +24.171 ns)
   * - ``make clock-check``: insertion, spread, skew, levels, window
     - 2.281, 0.435, 0.551 ns, 12, 0.262 ns
     - 2.390, **0.602** (limit 0.60, FAIL), 0.529 ns, 12, 0.277 ns
   * - ``make utilization``: standard cells (limit 38,500), cell area
     - 38,099, 747,678 um2
     - 37,729, 738,769 um2
   * - ``make hold-share``
     - 0.43% (186 buffers)
     - 0.56% (244 buffers)
   * - ``make spare-check``
     - 153.9 um, 91 clusters
     - 135.8 um, 86 clusters
   * - scan shift, floorplan, outline
     - pass (8 chains; 42 of 42; core and die as frozen)
     - pass (8 chains; 36 of 36; core and die as frozen)
   * - four-state, random start (both periods, 64 seeds)
     - pass; 576 of 576 at each period
     - the same RTL
   * - port check, view timing (hand-off)
     - pass; every port check within 1 ps or 1%
     - pass; the same

The derivative's clock check fails by 2 ps. Its clock insertion spreads from
1.788 ns (``u_merge.g_pass[2].pass.out_valid``) to 2.390 ns
(``u_scan.r4_bin[90]``), 0.602 ns against 0.60 ns. The routed database
before the ECO already read 0.600 ns (2.384 and 1.784 ns, FAIL: the check was
run on ``5_0_eco_in.odb`` of the same build from the main checkout), so the
spread comes from the tree and its routes, not from the ECO's edits. Sign-off
bounds the skew (0.529 ns), not the spread. No fix was built in this
session: it needs a flow change and another closing build. Run record 27's
build read 0.429 ns here, on another placement.


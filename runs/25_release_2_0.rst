Run 25: release 2.0, the 160.32 MHz speed grade
===============================================

Release 2.0 takes release 1.5's function into the source and closes it at
160.32 MHz (6.237 ns) as well as at 140.28 MHz, on one synthesized netlist,
routed database and GDS (Emerson-VTX block specification, Budgets, Speed
grades). Every port keeps release 1.5's behaviour cycle for cycle.

Figures below come from four kinds of run, each named where it is used:

- the flow's own stages at 8 threads, timed at the slow corner with
  ``make path-families`` (estimated wires, the slow corner's capacitance
  scale, propagated clocks from the tree on);
- release 1.5's sign-off layout and parasitics, timed at 6.237 ns by the same
  scripts;
- the development build, the flow of 906debd in ``/work/main``, with
  ``make signoff`` on it;
- the closing build, a clean checkout at 95d457f, whose ``make signoff``
  gave the verdicts at the end.

Folded source
-------------

``eco/rtl.patch``, ``model.patch``, ``tb.patch`` and ``four_state.patch``
were applied at e573420, so ``tb/`` equals the locked bench and the five
status flops of ``EMPTY`` are ordinary registers. Before any timing work, on
the folded source:

.. list-table::
   :header-rows: 1

   * - check
     - 140.28 MHz
     - 160.32 MHz
   * - bench
     - 13 of 13 items, 9 runs
     - 13 of 13 items, 9 runs
   * - latency, event interval (cycles)
     - 111, 252
     - 111, 252
   * - coverage, lines and branches
     - 100%, 99.58%
     - 100%, 99.58%
   * - mutants, main draw and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - four-state
     - pass
     - pass
   * - random start, seeds 1 to 8
     - 72 of 72
     - 72 of 72

The control survivors are mutants 91 and 100, the same as in every release
since run record 12, where they are argued. Neither lies in logic that
release 2.0 changes, and no new survivor came with the retimed RTL, so
``tb/pending`` stays empty.

First measurement
-----------------

The folded source was synthesized and placed at 6.237 ns with the flow of
release 1.5, scan flops, clock gates, 5% OCV and uncertainty in. Failing
setup endpoints at the slow corner, by family (``make path-families``;
tables in ``runs/excerpts/release20/base_*``):

.. list-table::
   :header-rows: 1

   * - family
     - placement (ideal clocks)
     - after the tree
     - global route
   * - stall, clock-gate enables
     - none
     - 12, -0.317, -1.981
     - 11, -0.487, -2.099
   * - stall, SRAM ``MEN``, ``REN``, ``WEN``
     - none
     - 2, -0.016, -0.025
     - none
   * - stall, other registers (``trk_ready``, ``read_done``)
     - 6, -0.427, -1.126
     - 5, -0.210, -0.498
     - 3, -0.355, -0.910
   * - SRAM data out to the capture flops
     - none
     - none
     - none
   * - kernel requests into the touched-row masks
     - none
     - none
     - none
   * - scan row loop (``current_rows``)
     - 10, -0.539, -4.032
     - 6, -0.231, -0.502
     - 9, -0.543, -2.147
   * - repair chains (more than 4 ``rebuffer`` cells in a row)
     - none
     - 1, -0.532, -0.532
     - 9, -0.881, -3.958
   * - bank A2 add (``read_data`` to ``a3_sum``) and other
     - 66, -0.540, -14.434
     - 17, -0.122, -1.210
     - 19, -0.361, -3.030
   * - all
     - 82, -0.540, -19.593
     - 43, -0.532, -4.749
     - 51, -0.881, -12.141

Each cell gives the count, the worst slack and the total in ns. The bank's
A2 stage, behind the capture flops, was not among the plan's families. The
stall was sorted after the tree by endpoint class (``stall.tcl``): the gates
see their clock at 1.05 to 1.34 ns against 1.68 to 1.83 ns at the
registers.

The plan's two ceilings, read from the timer on release 1.5's sign-off
layout at 6.237 ns (``runs/excerpts/release20/release15_at_6237_*``):

- SRAM read: clock to ``A_DOUT`` 5.298 to 5.306 ns in Liberty and 5.562 to
  5.571 ns with the derate, capture setup 0.316 to 0.323 ns, slack 0.187 to
  0.214 ns with the capture clocks 0.104 to 0.134 ns later than the SRAM
  clock pins (nominal), and 0.132 to 0.145 ns with the capture clock at the
  SRAM clock.
- Stall: ``res_ready`` misses by 0.140 ns into ``g_bank[3].u_bank.u_a5_gate``,
  where the plan expected -0.164 ns. The plan started from the integration
  notes' +0.327 ns, a figure without input drivers; sign-off gives +0.351 ns
  at 7.128 ns. 123 endpoints: 69 gates, 32 SRAM pins, 22 registers.

Fixes
-----

Repair chains and the flow's test inputs (decaedf). Setup repair had strung
up to 38 ``sg13g2_buf_1`` cells in series into bank adders and the scan row
loop (4.2 ns of buffers on a path that failed by 0.405 ns), and chased
``scan_en`` into the ``hclk`` registers' ``SCE`` pins, which the flow's view
timed 26 ps after a ``clk`` edge. Repair now runs without its rebuffering
move, and the flow's branch with free test inputs cuts setup from
``scan_en`` and ``test_mode`` (design review F5). The flow's own TNS after
the tree went from -25.68 to -0.64 ns.

Bank A3 retiming (906debd). A3 keeps each half's sum before saturation with
its carry, saturates behind the register, and forwards unsaturated sums to
A2 with a saturated half put back behind the adder. The carry's fanout of 16
leaves the path from the capture flops through the adders.

Scan row loop retiming (906debd), in three steps judged at the tree and at
global route:

1. ``current_lowest`` kept beside ``current_rows``. The loop then ran from
   ``rows_left`` through the 128-bit buffer select (y, -0.472 ns after the
   tree).
2. The next group worked out from both buffers and chosen by ``rows_left`` at
   the end. ``scan_buffer`` then fanned out to 256 selects (z, -0.544 ns at
   global route).
3. One copy of ``scan_buffer`` for each group (``group_buffer``).

``make equiv`` proves the bank and the scan unit cycle-equivalent to release
1.5 by PDR (about 9 s and 127 to 135 s). The other five units prove by
strengthened induction in seconds.

Stall (F1). Capture gates without the stall fail the bank's equivalence
(``make equiv-capture-gate``, design review F6), so they keep it. With the
chains gone every stall endpoint passed at global route (+0.066 ns), so the
gates stay at their tree level and no separate trunk from a copy of
``res_valid`` was built.

Delay cells (906debd). ABC mapped two logic buffers to
``sg13g2_dlygate4sd2_1``, which the floorplan held ``dont_touch`` as if the
RTL had placed them, and timing-driven placement stopped with RSZ-3006. Only
delay cells of the RTL are held now.

.. list-table::
   :header-rows: 1

   * - build
     - after the tree
     - global route
   * - release 1.5's flow (first measurement)
     - -0.532, -4.749, 43
     - -0.881, -12.141, 51
   * - without chains, test inputs cut (x1)
     - -0.143, -1.000, 13
     - -0.475, -9.313, 43
   * - bank and ``current_lowest`` (y)
     - -0.512, -7.377, 22
     - stopped
   * - bank and both buffers worked out (z)
     - -0.214, -2.114, 28
     - -0.544, -5.876, 23
   * - release 2.0, development build (w)
     - -0.262, -2.144, 16
     - -0.204, -2.109, 17

Worst slack and TNS in ns and the failing endpoints, slow corner, estimated
wires (``runs/excerpts/release20/``).

Development build
-----------------

The flow of 906debd from an empty build folder took 48 minutes at 8 threads.
The ECO stage closed it on extracted wires in two rounds
(``runs/excerpts/release20/eco_rounds.txt``):

.. code-block:: text

   round 0, setup at slow WNS -0.341 TNS -1.452, hold at fast WNS -0.038, slew 48, fanout 3
   round 1, 136 nets rerouted; setup WNS -0.030 TNS -0.030, hold WNS 0.050, slew 12
   round 2, 18 nets rerouted;  setup WNS 0.058 TNS 0.000, hold WNS 0.050, slew 0

On sign-off's parasitics of that build at 6.237 ns
(``runs/excerpts/release20/final_*``):

- SRAM read: worst slack +0.093 ns (bank 1, buffer 0). The capture clocks
  are 0.060 to 0.124 ns later than their SRAM clock pins without derates.
- Stall: gates +0.130 ns (``u_scan.compare_gate``), SRAM pins +0.371 ns,
  registers +0.339 ns.

Its own checks: floorplan 35 of 35, clock 16 of 16 (insertion 2.260 ns,
spread 0.431 ns, skew 0.382 ns, 12 equal ``clk`` levels, port window
0.267 ns), hold share 0.38%, standard cells 37,011, outline (synthesized
cells 507,560 um2, starting utilization 53.82% of the frozen core), spare
check 13 of 13 (99 clusters, worst register 139.4 um from a centre), scan
shift through 8 chains (876 to 877 flops on ``clk``, 139 on ``hclk``, the
five status flops among them), four-state at both periods, random start 576
of 576 at both periods, port check and view timing.

Its sign-off, run before the release 2.0 views, goals and records were
committed, passed 28 groups at each grade and failed only ``rebuilt`` (the
committed views were still release 1.4's), ``goals`` (release 1.4's cell-area
goal of 740,000 um2 and power goal of 32.0 mW, which both configurations
then shared) and ``record`` (no row of release 2.0). The views, the goals of
release 2.0 and the recording were committed at 95d457f and 5fb60cc.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - 2.0 at 140.28 MHz
     - 2.0 at 160.32 MHz
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.326 / +1.672 / +2.403
     - +0.621 / +1.760 / +2.411
     - +0.058 / +1.269 / +1.920
   * - setup, ``shift``, slow / typical / fast (ns)
     - +3.698 / +5.031 / +5.803
     - +3.057 / +4.690 / +5.590
     - +2.166 / +3.799 / +4.699
   * - TNS, every mode and corner (ns)
     - 0
     - 0
     - 0
   * - hold, both modes, slow / typical / fast (ns)
     - +0.199 / +0.101 / +0.050
     - +0.231 / +0.117 / +0.050
     - the same
   * - SRAM read, worst setup at slow (ns)
     - +0.187 (timed at 6.237 ns)
     - not read
     - +0.093
   * - capture clock after its SRAM clock, nominal (ns)
     - 0.104 to 0.134
     - 0.060 to 0.124
     - the same
   * - stall from ``res_ready``, worst setup at slow (ns)
     - +0.351 (-0.140 at 6.237 ns)
     - +0.621
     - +0.130
   * - clock insertion, spread, skew (ns); ``clk`` levels; window (ns)
     - 2.251, 0.432, 0.491; 12; 0.261
     - 2.260, 0.431, 0.382; 12; 0.267
     - the same
   * - power of the workload (mW)
     - 30.749
     - 31.214
     - 35.641
   * - cell area with spares (um2)
     - 710,945
     - 741,442
     - the same
   * - standard cells other than spares; spare clusters
     - 35,541; 72
     - 37,011; 99
     - the same
   * - hold-buffer share
     - 0.37%
     - 0.38%
     - the same
   * - static IR drop
     - 0.05%
     - 0.08%
     - 0.09%

The shift-mode setup is the recovery of ``rst_n`` under its bound of one
core period, so it follows the grade. Release 1.5's SRAM and stall figures at
6.237 ns are its sign-off layout timed at that period.

Closing build
-------------

A clean checkout at 95d457f beside the lock, with ``build/`` empty, ran
``make signoff`` at 8 threads (139 minutes in all, 48 of them the flow).
Commit 5fb60cc, with the release 2.0 goals in both configurations, was pulled
into the checkout during its flow, before any check read the files it
changed. Its routed, global-routed and final databases are byte for byte the
development build's, and every sign-off figure of both grades equals the
development build's but the simulator's run time.

.. code-block:: text

   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS vtx_160: 30 passed; not applicable: frozen, levels, faults, record
   PASS  goals        8 of 8 items passed          (each grade)
   PASS  drc          3 of 3 items passed, 3810 s  (with the kit's extra rules)
   PASS  lvs          10 of 10 items passed
   PASS  slack        42 of 42 items passed        (each grade)
   RANDOM-START SUMMARY: 576 of 576 runs passed    (each period)
   SCAN-SHIFT PASS: every chain shifts with its length (876, 877, 876, 877, 876, 877, 877, 139 flops)

Every own script passed: scan shift, floorplan 35 of 35, clock 16 of 16,
hold share, utilization, outline, spare check 13 of 13, four-state and
random start at both periods, port check and view timing. Its ``--record``
was committed at 3386d20, the release commit.

``signoff run signoff/vtx.toml --release`` and ``signoff run
signoff/vtx_160.toml --release`` at 3386d20 on the same build, each with
its own ``--out``:

.. code-block:: text

   SIGNOFF PASS vtx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS vtx_160: 31 passed; not applicable: frozen, levels, faults
   PASS  lock 3 of 3, rebuilt 3 of 3, record 20 of 20, goals 8 of 8 (each)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules passed in the ``make signoff`` above.

Not done or not checked
-----------------------

- The transition of ``scan_en`` and ``test_mode`` is timed nowhere (design
  review F16).
- The plan's separate stall trunk from a copy of ``res_valid`` and gates at
  the last tree level were not built, since the stall passed without them.
  The kernel-mask family never failed, so its cycle-later mask flag, and the
  reader assertion that it would need, were not built.
- ``make power-activity`` was not run on release 2.0.
- The SRAM read at 140.28 MHz was not read by ``sram_read.tcl``. Sign-off's
  setup slack at that grade bounds it from below.

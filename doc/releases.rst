Emerson-VTX release notes
=========================

Every release of Emerson-VTX is one commit of this repository. Its closing
build runs from a clean checkout, ``make signoff`` on that build must give
SIGNOFF PASS with every own script passing, and its ``--record`` writes the
release's rows of ``runs/signoff.csv``. The release run, ``signoff run`` with
``--release`` on the same build, then holds the build to the release bars.
For a release of over 10,000 cells the command leaves the kit's extra DRC
rules out of the release run, so those rules are run, and passed, in the
``make signoff`` of each release. In every release the command's DRC does
not check density, and the SRAMs are black boxes in DRC and LVS.

The RTL was frozen at commit 2006306, which holds its last change before
the freeze, together with the outline: core 1759.20 x 1353.24 um (10.08,
10.08 to 1769.28, 1363.32), die 1779.36 x 1373.40 um, die area 2,443,773
um2, at a starting utilization of 53% and 1.3:1. ``flow/outline.mk`` holds
it. From release 2.0 every build takes that outline as it stands, and
``make outline-check`` fails when the build's floorplan has another die or
core, and reports the synthesized area and starting utilization against it.
An RTL change after the freeze needs a reason from a report, a review or a
failing test, named in its commit and in its run record. Each such change is
listed under its release below.

After release 3.0
-----------------

The head mends two faults of release 3.0's RTL (run record 27), the
``scan_en`` tree of the flow (run record 28) and the derivative's clock
spread (run record 29), and builds both layouts again from the new netlist.
It is not a release. Its closing build (clean checkout at 8e47b03, ``make
signoff``) gave SIGNOFF PASS for ``vtx``, ``vtx_160`` and ``vtx_portrait``
with ``--record`` (41124f2), every own script passed on both layouts, and
``make signoff`` passed as a whole. No release run was made.

What changed:

- ``vtx_regs``: the core's first status launch after ``rst_n`` waits 15 core
  cycles, so the acknowledge of a message that the reset cut can no longer
  end the core-reset message. The bench's status run, which now ends with
  short core resets, failed on release 3.0 (the core ran on the register
  reset values) and passes.
- ``vtx_scan``: the peak slots of an event's tokens before the hill stage are
  held as one pool, bounded by the peaks that the event may still keep, and
  a token may count on the list's coming reads. The latency case's two
  worst-case pairs left 253 cycles after their last track on release 3.0,
  and leave after 241 and 248 cycles at ``PEAK_DEPTH`` = 32.
- The locked bench's ``edges`` run replays the specification's scan credit,
  and the locked limits bound the latency and event interval of every bench
  run (``bench_max_latency_cycles`` and ``bench_max_event_cycles``, 252).
- The flow builds the ``scan_en`` tree again by location after global
  placement, at most 8 loads a buffer, and bounds the net at 20 ns in its
  constraints. ``make scan-enable``: 3.512 ns (landscape) and 3.803 ns
  (derivative) against 28.0 ns, where release 3.0 gave 22.827 and 24.707 ns
  and run record 27's build 28.141 and 28.031 ns.
- In each ECO round, a clock leaf whose sinks all arrive more than 0.50 ns
  before ``clk``'s latest sink takes ``sg13g2_dlygate4sd1_1`` at the same
  depth where its load is at most 13 fF. The derivative's spread went from
  0.602 ns (run record 28's build) to 0.527 ns; the landscape (0.435 ns)
  has no such leaf and its final database is unchanged.
- Both layouts from the new netlist in the same flows otherwise. At
  slow, setup in ``func`` is +0.661 ns (landscape, 140.28 MHz), +0.155 ns
  (landscape, 160.32 MHz) and +0.072 ns (derivative), hold at least
  +0.050 ns.
- Tests after the closing build (4b59b0b; no RTL, flow or layout change):
  the latency case ends with three events, the third of which starts while
  the list is full of the second one's 32 kept peaks, and the own bench
  ``tests/core_reset/`` (``make core-reset``) pulses ``rst_n`` under a low
  ``hresetn`` and checks that the core uses the register reset values until
  the update. Each catches a one-line fault that the earlier tests let
  through, in ``vtx_scan``'s count of the tokens behind a configuration
  token and in ``vtx_regs``'s load of the held values. Both faults are
  ``[[fault]]`` entries of the sign-off configuration, and ``make faults``
  passes. On the landscape rebuilt at 4b59b0b (run record 29's final
  database byte for byte), the whole sign-off of ``vtx`` and ``vtx_160``
  gave SIGNOFF PASS with faults 2 of 2 and gate-level runs 18 of 18; the
  derivative was not built again, nor ``make signoff`` run as a whole.

Release 3.0
-----------

Release 3.0 is commit 9c69daf. It adds the portrait derivative
``vtx_portrait``, a second layout of release 2.0's synthesized netlist for
the second correlator chip's slot (die 1,373.40 x 1,779.36 um, the landscape
die turned on its side), signed off at 140.28 MHz with
``signoff/vtx_portrait.toml`` against its locked limits. The landscape layout
stays release 2.0's at both grades: its final database is release 2.0's byte
for byte (md5 f89d9593). The RTL, the testbench and the synthesized netlist
are unchanged (run record 26).

What changed:

- The derivative's flow variant (``flow/portrait/``, build folder
  ``build/portrait``, ``make portrait-final``) with its own outline (2,819
  sites by 465 rows from (10.08, 11.34) um), pin table, anchors, spare plan,
  views in ``views/portrait/`` and power feed points. The eight SRAMs stand
  in one column on the west core edge with each bank's logic in its channel,
  and the rest of the logic in the strip to the east.
- The floorplan, macro, anchor, clock-trunk, pin and spare procedures are
  shared by both layouts, which the landscape's unchanged database shows.
- ``make signoff`` builds both layouts side by side (8 and 6 threads), runs
  every own script on both, both hand-offs, and signs off ``vtx``,
  ``vtx_160`` and ``vtx_portrait`` with ``--record``.
- ``make scan-enable`` times the ``scan_en`` edge at the slow corner with the
  routed parasitics from its pin to every flop and clock-gate scan-enable
  pin, within 70% of the 40 ns shift period, on both layouts. ``scan_en``
  keeps its case analysis in ``shift``, and the SDC files give the reasons
  for both test inputs' case analysis.
- The ECO's clock copy stands beside the buffer that it copies.
- The floorplan check covers the derivative (macro places and orientations,
  keep-outs, pins' edges and layers, scan pins under their chains, routing
  layers, utilization), and CI builds the derivative through placement with
  the early sign-off beside the landscape's.
- The design review adds rows H1 to H20.

Figures of the derivative against the landscape at 140.28 MHz, both from
the closing build:

.. list-table::
   :header-rows: 1

   * - figure
     - landscape (release 2.0's database)
     - portrait derivative
   * - setup, ``func``, slow / typical / fast (ns)
     - +0.621 / +1.760 / +2.411
     - +0.240 / +1.623 / +2.329
   * - setup, ``shift``, slow / typical / fast (ns)
     - +3.057 / +4.690 / +5.590
     - +3.133 / +4.739 / +5.656
   * - hold, both modes, slow / typical / fast (ns)
     - +0.231 / +0.117 / +0.050
     - +0.209 / +0.123 / +0.057
   * - power of the workload (mW)
     - 31.214
     - 29.156
   * - cell area with spares (um2); standard cells other than spares
     - 741,442; 37,011
     - 719,426; 36,284
   * - clock insertion, spread, skew (ns); ``clk`` levels
     - 2.260, 0.431, 0.382; 12
     - 2.173, 0.425, 0.449; 11
   * - hold-buffer share; spare clusters and reach
     - 0.38%; 99 within 139.4 um
     - 0.45%; 87 within 152.2 um
   * - ``scan_en`` worst arrival at slow (ns)
     - 22.827
     - 24.707
   * - routed wire length (um)
     - 2,683,300
     - 2,485,523

The closing build, a clean checkout at 110cbd1 with ``build/`` empty, ran
``make signoff`` in 133 minutes: both flows side by side in 64, the own
scripts and both hand-offs in 12, and the three sign-offs side by side in 56.
It gave SIGNOFF PASS for ``vtx``, ``vtx_160`` and ``vtx_portrait``, 30
groups each with goals 8 of 8, DRC with the kit's extra rules and LVS 10 of
10, with every own script passing on both layouts. The landscape's final
database equals release 2.0's (md5 f89d9593) and the derivative's equals
run 9's development build (md5 e2efb6cd), and every committed view was
written again equal. Its ``--record`` is commit 9c69daf, which also carries
the design review's rows H14 to H20. The release runs of the three
configurations at 9c69daf on the same build gave SIGNOFF PASS, 31 groups
each (lock, rebuilt views, record 20 of 20 and goals 8 of 8 among them); as
in earlier releases they leave the kit's extra DRC rules out above 10,000
cells, and ``make signoff`` ran them (run record 26).

Open at this release: design review H5, H8, H9, H12, H14, H15, H18 and H19,
of which H14 (the derivative's track inputs load up to 0.2125 pF, since the
gap holds no port buffer) is the one an integrator meets first. The
landscape's scan pins stay 5 of 7 under their chains.

Release 2.0
-----------

Release 2.0 is commit 3386d20, a new base-layer build of release 1.5's
function, signed off
at two speed grades on one synthesized netlist, routed database and GDS:
140.28 MHz with ``signoff/vtx.toml`` against the specification's limits, and
160.32 MHz (6.237 ns) with ``signoff/vtx_160.toml`` against the grade's
locked limits. Every port keeps release 1.5's behaviour cycle for cycle, and
the outline, pins and supply shapes are those of the release 1.1 abstract
(run record 25).

What changed:

- Release 1.5's patches are in ``rtl/``, ``model/``, ``tb/`` and the
  four-state bench, so ``tb/`` equals the locked bench and the five status
  flops are on the scan chains (design review E4 closes). Release 1.5's ECO
  scripts and configuration left main and are rebuilt from its commit.
- Both SDC files read the core period and the port budgets from the modes'
  variables, which each configuration sets. The flow builds at 160.32 MHz
  (``flow/grade.mk``), cuts setup from ``scan_en`` and ``test_mode`` in its
  branch with free test inputs, and repairs setup without the rebuffering
  move, which had strung up to 38 buffers into single paths.
- RTL retiming in two units, each proved cycle-equivalent to release 1.5 by
  ``make equiv`` (``tests/equiv/``): the bank's A3 stage keeps unsaturated
  sums and their carries, and the scan unit keeps the lowest row of
  ``current_rows``, works out the next group in full for both buffers and
  selects each group's rows with its own copy of ``scan_buffer``.
- The spare reach is 180 um (99 clusters), the outline check holds the
  frozen outline, and the hand-off adds the 140.28 MHz boundary constraints.
- The design review adds rows F1 to F16. F16, the untimed transition of
  ``scan_en`` and ``test_mode``, is open.

Figures of the release 2.0 build against release 1.5:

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
   * - hold, both modes, slow / typical / fast (ns)
     - +0.199 / +0.101 / +0.050
     - +0.231 / +0.117 / +0.050
     - the same
   * - SRAM read, worst setup at slow (ns)
     - +0.187 at 6.237 ns
     - not read
     - +0.093
   * - ``res_ready``, worst setup at slow (ns)
     - -0.140 at 6.237 ns
     - +0.621
     - +0.130
   * - power of the workload (mW)
     - 30.749
     - 31.214
     - 35.641
   * - cell area with spares (um2); standard cells other than spares
     - 710,945; 35,541
     - 741,442; 37,011
     - the same
   * - clock insertion, spread, skew (ns); ``clk`` levels
     - 2.251, 0.432, 0.491; 12
     - 2.260, 0.431, 0.382; 12
     - the same
   * - hold-buffer share; spare clusters
     - 0.37%; 72
     - 0.38%; 99
     - the same

The shift-mode setup is the recovery of ``rst_n`` under its bound of one core
period, so it follows the grade.

The closing build, a clean checkout at 95d457f whose sign-off ran at 5fb60cc,
gave SIGNOFF PASS at both grades (30 groups each, goals 8 of 8, DRC with the
kit's extra rules, LVS 10 of 10) with every own script passing, and its
``--record`` is commit 3386d20. The release runs of both configurations at
3386d20 gave SIGNOFF PASS, 31 groups each (run record 25).

Release 1.5
-----------

Release 1.5 is commit ad11dbe, a metal revision of release 1.4. It adds ``STATUS`` bit 2,
``EMPTY``, set once for each result with a vertex count of zero whatever the
stall does, and reads ``ID`` as 0x5654_5802. The change is made on release
1.4's routed database with its spare cells, so every cell, its place and
orientation, the fill, the pins and the outline are those of release 1.4, and
the chip can take it with every base-layer mask kept (run record 24). The
RTL, bench, model and flow of release 1.4 stay in the tree unchanged, so
that make still builds release 1.4.

What changed:

- ``eco/rtl.patch``, ``eco/tb.patch``, ``eco/model.patch`` and
  ``eco/four_state.patch`` give the change, and ``make eco-src`` applies them
  to a copy in ``build/eco/src``. The bench's new run ``+test=status`` and
  every ``STATUS`` check of the other runs fail on release 1.4's RTL.
- ``eco/status_plan.py`` finds the nets that the fix taps by their function
  in release 1.4's netlist, and ``eco/status_fix.tcl`` takes 29 spares (19
  gates, 5 flops and 5 buffers of the toggle path), moves pins and routes 73
  nets, with the ECO stage's checks for open segments and partly annotated
  nets. No cell is added, removed, resized or moved.
- ``signoff/vtx_eco_status.toml`` judges the fix under the same limits and
  goals, against release 1.4's final database with the base layers, pins,
  pin order, outline, ports and clock tree kept. ``make spare-check`` takes
  the list of taken spares.
- ``make signoff`` builds release 1.4, signs it off, makes the fix and signs
  that off, with every own script on both.
- The design review adds rows E1 to E15. Row E4, the scan coverage lost
  around the five new flops, is open.

Figures of the fix against release 1.4: setup and hold unchanged at every
corner within 1 ps (``func`` +0.326 ns at slow, hold +0.050 ns at fast), the
worst new path +4.017 ns setup and +0.205 ns hold, clock figures unchanged
(insertion 2.251 ns, skew 0.491 ns, 12 equal levels), power 30.749 mW, 79
nets routed again (0.22% of 36,644).

One closing build ran in a clean checkout at 72ef231, at 8 threads. Its
``make signoff`` built release 1.4, signed it off against its record (SIGNOFF
PASS, 31 groups), made the fix and signed that off (SIGNOFF PASS, 31 groups,
DRC with the kit's extra rules, goals 11 of 11), with every own script
passing on both, and the fix's ``--record`` was committed at ad11dbe.
``signoff run signoff/vtx_eco_status.toml --release`` at ad11dbe on the same
build gave SIGNOFF PASS (32 groups, lock, rebuilt views, record 20 of 20 and goals 11 of 11 among them).

Release 1.4
-----------

Release 1.4 is commit 41f57b9. It rebuilds release 1.3 with 72 clusters of
spare cells, so that a later fix can be made in the metal layers alone, as a
drop-in with release 1.3's function, outline and abstract. The bench, which
was locked for releases 1.2 and 1.3, now starts from a power-on reset and
kills mutant 5 (run record 23). The RTL is unchanged.

What changed:

- ``flow/spares.tcl`` plans the clusters after global placement from the
  placed registers, so that every register is within 200 um of one
  (specification, "Spare cells"). A cluster holds 18 cells (multiplexers,
  two-input gates, inverters, XOR gates, buffers, AND-OR-invert and
  OR-AND-invert gates, two scan flops and a clock gate of the design's own
  masters) and 7 tie cells. Inputs are tied, outputs open, gates
  ``dont_touch``.
- Every own script counts spares as a class of their own, and ``make
  spare-check`` holds every planned spare in the final database.
- The ECO stage routes again every net that extraction leaves partly
  annotated. A spare tie net of the first closing build failed sign-off's
  parasitics check that way while routing passed.
- The bench asserts ``rst_n`` and ``hresetn`` after three edges of their
  clocks instead of holding them low from time 0. ``make random-start``
  (64 seeds) passes and runs in ``make signoff``, seeds 1 to 8 in CI. Two
  directed events of the ``edges`` case put a configuration entry and a peak
  into peak-list slot 0, which kills mutant 5.

One closing build ran in a clean checkout at f239ba3, at 8 threads, with the
ECO stage of 8ccd7b5. ``make signoff`` on it at da2becd gave SIGNOFF PASS
with every goal met and every own script passing, random start and the
spare check included, and its ``--record`` was committed at 41f57b9.
``signoff run signoff/vtx.toml --release`` at 41f57b9 on the same build gave
SIGNOFF PASS with 31 groups passed, lock, rebuilt views and record among
them. A metal-only trial on a copy of the final database joined a spare
inverter and a spare flop into a copy of one register-file bit and passed
sign-off's frozen check with the base layers kept: 0 cells added, moved or
resized, 7 nets rerouted.

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 1.3 (run record 22)
     - release 1.4 (run record 23)
     - judged by
   * - power, workload
     - at most 32.0 mW
     - 30.695 mW
     - 30.751 mW
     - ``signoff`` goals
   * - clock network, registers, SRAMs, logic, spares
     -
     - 8.11, 9.74, 9.48, 3.37, 0 mW
     - 8.16, 9.75, 9.49, 3.35, 0.001 mW
     - ``signoff`` power, ``scripts/power_groups.py``
   * - cell area, spares in
     - at most 740,000 um2
     - 683,978 um2
     - 710,945 um2
     - ``signoff`` goals
   * - standard cells other than spares and their tie cells
     - at most 36,000
     - 35,540
     - 35,541, with 1,296 spare and 504 spare tie cells
     - ``make utilization``
   * - spare clusters, worst register distance
     - every register within 200 um
     - none
     - 72 clusters, 169.6 um
     - ``make spare-check``
   * - hold slack, every corner and mode
     - at least +0.020 ns
     - +0.051 ns
     - +0.050 ns
     - ``signoff`` goals
   * - setup ``func``, slow / typical / fast
     - met
     - +0.293 / +1.645 / +2.388 ns
     - +0.326 / +1.672 / +2.403 ns
     - ``signoff`` slack
   * - setup ``shift``, slow / typical / fast
     - met
     - +3.975 / +5.246 / +5.956 ns
     - +3.698 / +5.031 / +5.803 ns
     - ``signoff`` slack
   * - clock insertion, spread, skew
     - 2.7, 0.6, 0.6 ns
     - 2.254, 0.430, 0.456 ns
     - 2.251, 0.432, 0.491 ns
     - ``make clock-check``
   * - equal ``clk`` depth, port window
     - equal, 0.5 ns
     - 12 levels, 0.270 ns
     - 12 levels, 0.261 ns
     - ``make clock-check``
   * - hold-buffer share
     - under 8%
     - 0.41%
     - 0.37%
     - ``make hold-share``
   * - IR drop
     - within 3%
     - passed
     - 0.05%
     - ``signoff`` ir
   * - routed wirelength
     -
     - 2,588,060 um
     - 2,613,446 um
     - ``signoff`` routing
   * - random start, seeds 1 to 64
     - every run passes
     - not run (27 of 64 failed at seeds 1 to 8)
     - 512 of 512
     - ``make random-start``
   * - mutants, main draw
     - at least 85%
     - 29 of 30 (mutant 5 survived)
     - 30 of 30
     - ``signoff`` mutants
   * - pins, supply shapes, size
     - equal to release 1.1
     - equal
     - equal
     - port check in ``make handoff``

Release 1.3
-----------

Release 1.3 is commit 3834e76. It takes power out of the clock leaves and out
of registers that were clocked while they held, as a drop-in with the
function, outline and abstract of release 1.1. The workload takes 30.695 mW
against 37.26 mW in release 1.2 (run record 22).

We found the power with ``make power-activity``, which reads a sign-off run's
database, parasitics and workload activity and splits the power by clock
gate, SRAM port, clock-tree level and flop pin. On release 1.2 it showed
1,311 leaf ``sg13g2_buf_16`` driving 40.6 fF each for 5.60 mW of internal
power, and four gate groups clocked in every cycle while their registers
held. ``make sram-use`` counts the SRAM accesses whose data is not used.
What changed:

- Clock leaves are sized to their load after the tree
  (``flow/clock_size.tcl``, derived in the specification under "Clock buffer
  sizes"), the ECO's clock copies too. The buffers above the leaves stay
  ``sg13g2_buf_16``.
- The bank capture gates, the input gate and the register file's two gates
  open only in cycles in which a register below them loads (specification,
  "Clock gating"). The register file's synchronizers are on always-open gates
  of their own.
- The ``hclk`` port drives one buffer beside its pin, in front of both
  ``hclk`` gates, sized by the leaves' rule (``flow/clock_trunk.tcl``).
- The ECO stage finds wire paths of one point, which the router once left as
  an open clock net with no violation reported, and routes those nets again
  (``flow/route_opens.tcl``).

The narrowed enables are an RTL change after the freeze. They entered at
commit 28987db with the power tables of run record 22 as their reason. A
review of the change found two faults, G1 and G2, and both were fixed before
the released build, G1 in the RTL at 36de8b7 (design review, "Clock-gate
enables of release 1.3"). The netlist still gives the frozen outline. The
second closing build, at 36de8b7, failed sign-off on an open clock net and
on the ``hclk`` port, which met logic without a buffer. Both are fixed in
the flow at b8c7c7f.

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - release 1.2 (run record 21)
     - release 1.3 (run record 22)
     - judged by
   * - power, workload
     - at most 32.0 mW
     - 37.26 mW
     - 30.695 mW
     - ``signoff`` goals
   * - clock network, registers, SRAMs, logic
     -
     - 13.21, 11.18, 9.48, 3.39 mW
     - 8.11, 9.74, 9.48, 3.37 mW
     - ``signoff`` power, ``scripts/power_groups.py``
   * - cell area
     - at most 740,000 um2
     - 723,592 um2
     - 683,978 um2
     - ``signoff`` goals
   * - standard cells
     - at most 36,000
     - 35,797
     - 35,540
     - ``make utilization``
   * - hold slack, every corner and mode
     - at least +0.020 ns
     - +0.052 ns
     - +0.051 ns
     - ``signoff`` goals
   * - setup ``func``, slow / typical / fast
     - met
     - +0.159 / +1.693 / +2.388 ns
     - +0.293 / +1.645 / +2.388 ns
     - ``signoff`` slack
   * - setup ``shift``, slow / typical / fast
     - met
     - +3.723 / +5.037 / +5.800 ns
     - +3.975 / +5.246 / +5.956 ns
     - ``signoff`` slack
   * - clock insertion, spread, skew
     - 2.7, 0.6, 0.6 ns
     - 2.223 ns, 0.444 ns skew
     - 2.254, 0.430, 0.456 ns
     - ``make clock-check``
   * - equal ``clk`` depth, port window
     - equal, 0.5 ns
     - 11 levels, 0.233 ns
     - 12 levels, 0.270 ns
     - ``make clock-check``
   * - hold-buffer share
     - under 8%
     - 0.75%
     - 0.41%
     - ``make hold-share``
   * - IR drop
     - within 3%
     - passed
     - passed
     - ``signoff`` ir
   * - pins, supply shapes, size
     - equal to 1.1
     - equal
     - equal
     - port check in ``make handoff``
   * - outline
     - frozen
     - frozen
     - frozen
     - ``make outline-check``
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
     - ``signoff``

The 1.3 figures come from one closing build in a clean checkout at 8
threads beside the lock, with the flow of commit b8c7c7f. Its first ``make
signoff`` failed only sign-off's ``rebuilt`` group, because the committed
views were still those of release 1.2. That run was stopped, the build's
views were committed at de71a00, and ``make signoff`` ran again there on the
same build. It gave SIGNOFF PASS with 30 groups passed, ``goals`` 6 of 6,
DRC with the kit's extra rules in 3,899 s and LVS 10 of 10. Every own script
passed: four-state, scan shift, floorplan, clock, hold share, utilization,
outline, the port check against the 1.1 pins and view timing. Its
``--record`` wrote the ``vtx`` rows of ``runs/signoff.csv``, committed at
3834e76.

The release run, ``signoff run signoff/vtx.toml --release`` at 3834e76 in
the same checkout and on the same build, gave SIGNOFF PASS with 31 groups
passed, ``lock`` 3 of 3, ``rebuilt`` 3 of 3, ``record`` 20 of 20 and
``goals`` 6 of 6 (run record 22). The chip receives the views of ``make
handoff`` on that build, with the abstract and the Liberty views committed
in ``views/``.

Release 1.2
-----------

Release 1.2 is commit 99f9813 (local tag v1.2). It is a rebuild, not an ECO,
because the area it recovers sits in every part of the placement: one tie
cell for each register without a reset (every flop of the library has a
reset pin) and the clock tree's dummy loads. What changed (run record 21):

- The class 3 taps of release 1.1 are in the source, so the rebuild carries
  the chip's function, and ``tb/`` is the locked bench.
- Pins of one tie kind share a tie cell, at most 8 within 50 um, derived in
  the specification from the fanout limit, the default capacitance limit and
  the antenna ratio (``flow/tie_share.tcl``). An SRAM's tied pins share along
  its pin edge with the cell at its pin.
- The tree builder's dummy loads are off.
- Every signal pin is placed from ``flow/pin_table.tcl``, which
  ``scripts/pin_table.py`` writes from the 1.1 abstract, so the pin placer
  chooses nothing. The port check holds the new abstract's signal pins,
  supply shapes and size equal to those of ``views/release_1.1/vtx.lef``.
- The ECO stage ends only with at least +0.025 ns of fast hold, because its
  first round had judged its own clock edits on the placement estimate and
  let 7.5 ps through in release 1.0.

The class 3 tap change entered the source at commit 85f880a. It is an RTL
change after the freeze with release 1.1 as its reason, and the netlist
still gives the frozen outline.

The abstract is unchanged. The port check of the closing build found its 165
signal pins, 177 supply shapes and size equal to those of release 1.1. Only
the antenna figures of some pins and the Liberty timing differ.

.. list-table::
   :header-rows: 1

   * - target
     - specification or goal
     - release 1.1
     - release 1.2
     - judged by
   * - standard cells
     - at most 36,000
     - 42,898
     - 35,797
     - ``make utilization``
   * - cell area
     - at most 740,000 um2
     - 776,569 um2
     - 723,592 um2
     - ``signoff`` goals
   * - power, workload
     - at most 37.79 mW
     - 37.79 mW
     - 37.26 mW
     - ``signoff`` power and goals
   * - setup, both modes
     - met
     - +0.1315 ns at slow
     - +0.1588 ns at slow
     - ``signoff`` slack
   * - hold, every corner of both modes
     - at least +0.020 ns
     - +0.0075 ns at fast
     - +0.0524 ns at fast
     - ``signoff`` slack and goals
   * - clock insertion
     - at most 2.7 ns
     - 2.166 ns
     - 2.223 ns
     - ``make clock-check``
   * - clock skew with CRPR
     - at most 0.6 ns
     - 0.404 ns
     - 0.444 ns
     - ``make clock-check``
   * - equal clock depth
     - equal
     - 11 levels
     - 11 levels
     - ``make clock-check``
   * - port-register window
     - within 500 ps of the mean
     - 169 ps
     - 233 ps
     - ``make clock-check``
   * - hold-buffer share
     - under 8%
     - 0.40%
     - 0.75%
     - ``make hold-share``
   * - utilization
     - 53% starting
     - 65.12% final
     - 62.88% final
     - ``make utilization``
   * - pins, supply shapes, size
     - equal to 1.1
     -
     - equal
     - port check in ``make handoff``
   * - outline
     - frozen
     - frozen
     - frozen
     - ``make outline-check``, ``signoff`` goals

The 1.1 figures come from the ``make signoff`` at f34af4b (`Release 1.1`_)
and from our scripts on its final database. The 1.2 figures come from one
closing build in a clean checkout at 8 threads. Its flow stages ran at commit 0fac72c and its ECO stage at 77183d0,
which changes only ``flow/eco.tcl`` and was taken in before that stage ran.
The views were committed at 3a0ef94, and ``make signoff`` there gave SIGNOFF
PASS with 29 groups passed, ``goals`` 6 of 6, DRC with the kit's extra rules
in 3,123 s and LVS 10 of 10. Every own script passed: four-state, scan
shift, floorplan, clock, hold share, utilization, outline, the port check
against the 1.1 pins and view timing. That checkout had no lock beside it,
so its ``lock`` group was not applicable. Its ``--record`` wrote the ``vtx``
rows of ``runs/signoff.csv``, committed at 99f9813.

The release run, ``signoff run signoff/vtx.toml --release`` at 99f9813 in a
checkout beside the lock and on the same build, gave SIGNOFF PASS with 31
groups passed, ``lock`` 3 of 3, ``record`` 20 of 20 and ``goals`` 6 of 6
(run record 21). The abstract and Liberty views of release 1.2 are those of
``views/`` at 99f9813. With 35,797 standard cells, release 1.2 kept a margin
of 203 cells to the goal of 36,000.

.. figure:: ../runs/release12_layout.png
   :width: 50%

   Final routed layout of release 1.2 (closing build of run record 21).

Release 1.1
-----------

Release 1.1 is commit 0716e41 (local tag v1.1). It gives resolution class 3
Gaussian taps of sigma 1.6 bins in place of 1.8 bins, from the same
generator, rounding and scale. It is made as an ECO, so that the frozen RTL
and scripts still rebuild release 1.0 and the chip keeps the block's pins,
outline and clock tree (run record 20). At that commit:

- ``eco/taps.patch`` holds the RTL, model, specification, case and bench
  change, and ``make`` applies it to a copy in ``build/eco/src``, where the
  generated files are made again and compared with the patch.
- ``eco/taps.tcl`` patches the routed 1.0 database. 38 tap register bits get
  a multiplexer that selects the new column while the class is 3, the 62 new
  cells go into free sites beside them, and only the nets whose pins changed
  are routed again.
- ``signoff/vtx_eco_taps.toml`` signs the ECO off with the same limits, a
  ``[frozen]`` table that starts at the 1.0 final database and the ECO's own
  goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target
   * - cells added, removed, resized, moved
     -
     - 62, 0, 0, 0
     - at most 430 added, none moved
   * - nets routed again
     -
     - 137
     - at most 1,000
   * - ports, pins, pin order, outline, clock tree, placement
     -
     - unchanged
     - unchanged
   * - setup, ``func``, slow / typical / fast
     - +0.1316 / +1.5134 / +2.2838 ns
     - +0.1315 / +1.5134 / +2.2838 ns
     - met
   * - hold, ``func``, slow / typical / fast
     - +0.2291 / +0.0886 / +0.0075 ns
     - +0.2291 / +0.0886 / +0.0075 ns
     - met
   * - setup, ``shift``, slow / typical / fast
     - +3.547 / +4.932 / +5.716 ns
     - +3.547 / +4.932 / +5.716 ns
     - met
   * - hold, ``shift``, slow / typical / fast
     - +0.2385 / +0.0885 / +0.0077 ns
     - +0.2385 / +0.0885 / +0.0077 ns
     - met
   * - clock insertion, skew, levels
     - 2.166 ns, 0.404 ns, 11
     - 2.166 ns, 0.404 ns, 11
     - 2.7 ns, 0.6 ns, equal
   * - power, workload
     - 37.76 mW
     - 37.79 mW
     -
   * - patched bench, gate level
     - fails 8 of 8 runs
     - passes 8 of 8 runs
     - fails on 1.0

Both columns come from one ``make signoff`` at commit f34af4b in a clean
checkout. It rebuilt release 1.0, whose flow stages ran there from commit
0d2cd47 with the same flow files, made the ECO on that database and signed
both off:

- Release 1.0, ``signoff/vtx.toml``: SIGNOFF PASS, 30 groups passed, DRC
  with the kit's extra rules in 3,681 s, LVS 10 of 10, with every own script
  passing (four-state, scan shift, floorplan, clock, hold share, utilization,
  outline, port check, view timing).
- Release 1.1, ``signoff/vtx_eco_taps.toml``: SIGNOFF PASS, 31 groups
  passed, ``frozen`` 6 of 6 and the ECO's goals 6 of 6, DRC with the extra
  rules in 3,594 s, LVS 10 of 10, with the ECO's own scripts passing (scan
  shift, clock, hold share, utilization, the patched bench on the 1.0
  netlist, port check with the 1.0 pins, view timing).

Commit 0716e41 adds the ECO's sign-off record to that of f34af4b. The
release run, ``signoff run signoff/vtx_eco_taps.toml --release`` there on
the ECO's database of that ``make signoff``, gave SIGNOFF PASS with 32
groups passed, the record within its bounds and ``frozen`` 6 of 6 (run
record 20). The chip receives the views of ``make eco-handoff`` at that
commit, the same set as for release 1.0, built from the ECO's database.

Shift setup of +3.547 ns is the ``rst_n`` path to ``u_scan.token2_valid``
under its maximum delay, the same on both databases. Run record 19 gave
+5.237 ns for shift setup at slow, and which path that figure came from was
not found (run record 20). The release 1.1 views are in
``views/release_1.1/``, which stays as the reference for the pins of later
builds. They differ from those of release 1.0 only in the Liberty timing, by
at most 0.65 ps.

.. figure:: ../runs/eco_taps_cells.png
   :width: 50%

   The ECO's 62 cells (green) among the kernel's cells, fill hidden, in a
   251 x 118 um window.

Release 1.0
-----------

Release 1.0 is commit 7159229 (local tag v1.0). Its closing build ran from a
clean checkout at 8 threads with the flow of commit 480c127: the clock trunk
on Metal4 and Metal5, and the ECO stage that feeds a slow clock sink from a
copy of its driver (run record 19). ``make signoff`` ran in that checkout at
commit 0c78108, which adds only the views built from its final database. Its
``--record`` wrote the same ``runs/signoff.csv`` as a run of every group but
DRC and LVS on that database at commit 7159229, where the file is committed.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - judged by
   * - setup, both modes
     - met
     - +0.132 ns at slow, TNS 0
     - ``signoff`` slack, 42 of 42 items
   * - hold, every corner
     - met
     - +0.0075 ns at fast, TNS 0
     - ``signoff`` slack, 42 of 42 items
   * - slew, capacitance, fanout
     - within Liberty and the constraints
     - met
     - ``signoff`` electrical, 19 of 19
   * - clock-pin slew
     - at most 150 ps at typical
     - 89.5 ps worst
     - ``signoff`` clocks, 16 of 16
   * - clock insertion delay
     - at most 2.7 ns
     - 2.166 ns
     - ``make clock-check``, extracted at sign-off's RC
   * - clock skew, spread of insertion
     - at most 0.6 ns
     - 0.396 ns
     - ``make clock-check``
   * - clock skew, register pairs with CRPR
     - at most 0.6 ns
     - 0.404 ns
     - ``make clock-check``
   * - equal clock depth
     - equal
     - 11 levels for all 6,115 ``clk`` sinks
     - ``make clock-check``
   * - port-register window
     - within 500 ps of the mean
     - 169 ps
     - ``make clock-check``
   * - hold-buffer share
     - under 8%
     - 0.40% (188 cells)
     - ``make hold-share``
   * - cells, utilization
     - about 31,000 placed, 53% starting
     - 42,836 standard cells, 53.08% starting, 65.08% final
     - ``make utilization``
   * - latency, workload
     - at most 252 cycles
     - 111
     - ``signoff`` bench
   * - latency, worst directed pair
     - at most 252 cycles
     - 158
     - ``signoff`` bench
   * - event interval
     - at most 252 cycles
     - 252
     - ``signoff`` bench
   * - bench
     - every run passes
     - 12 of 12
     - ``signoff`` bench
   * - mutants
     - 85% and 70%
     - 30 of 30 (one more proved equivalent), 18 of 20
     - ``signoff`` mutants
   * - coverage
     - 90% lines and branches
     - 100% lines, 99.56% branches
     - ``signoff`` coverage
   * - power, workload
     -
     - 37.76 mW
     - ``signoff`` power
   * - static IR drop
     -
     - 0.70 mV (0.06%)
     - ``signoff`` ir
   * - scan shift, four-state, floorplan, outline
     - pass
     - pass
     - own scripts in ``make signoff``
   * - global route, detailed route
     - no overflow, no violation
     - 40 overflows after the first pass and none at the end, 0 violations
     - flow logs
   * - LVS, routing, antennas, grid, equivalence, gate-level simulation,
       crossings, placement, macros
     - pass
     - pass
     - ``signoff`` in the ``make signoff`` run
   * - DRC
     - clean
     - pass, 3 of 3 items with the kit's extra rules in 3,748 s (SRAMs as
       black boxes)
     - ``signoff`` in the ``make signoff`` run

The verdict of that ``make signoff`` is SIGNOFF PASS, 30 groups passed, with
every own script passing. Setup and hold per mode and corner are in run
record 19. No path has negative slack, so every TNS is 0.

The cell count stays above 31,000 at the lowest accepted ``PEAK_DEPTH``
because every flop of the library has a reset pin. Each register without a
reset gets its own tie cell, and repair adds about 4,000 buffers. Cells by
unit at synthesis (``scripts/cells_by_unit.py`` on a hierarchical synthesis)
are: scan 11,261, peak list 6,883 at depth 40, merge 3,857, banks 3,860 for
four, kernel 2,905, registers 742, output 473 and input 210.

Two earlier closing builds are in run record 18. The first failed sign-off
on the slew of one clock pin (365 ps at typical against 150 ps) and missed
equal clock depth (7 to 13 levels). The second fixed the pin with a buffer
that added a level.

The release run, ``signoff run signoff/vtx.toml --release`` on the closing
build's final database at 7159229, gave SIGNOFF PASS with 31 groups passed
(run record 19). The chip receives, from ``make handoff`` on a clean
checkout after ``make signoff``, the views below, with the sign-off reports
of the run in ``build/signoff/vtx/`` and the integration notes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - layout with the SRAMs merged
     - ``vtx.gds``
     - 60.9 MB
   * - abstract
     - ``vtx.lef`` (committed in ``views/``)
     - 46 kB
   * - timing model, slow and fast
     - ``vtx_slow_1p08V_125C.lib``, ``vtx_fast_1p32V_m40C.lib`` (committed in
       ``views/``)
     - 116 kB each
   * - netlist, without and with physical cells
     - ``vtx.v``, ``vtx.physical.v``
     - 5.9 MB, 19.5 MB
   * - parasitics, max and min RC
     - ``vtx.slow.spef``, ``vtx.fast.spef``
     - 47.3 MB each
   * - boundary constraints, each mode at each corner
     - ``vtx_func.*.sdc``, ``vtx_shift.*.sdc``
     - 46 kB each

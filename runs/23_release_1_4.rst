Run 23: release 1.4, spare cells and the bench
==============================================

Release 1.3 carries no spare cells, so any fix to it needs every mask
again. Release 1.4 rebuilds it with clusters of spare cells placed by a plan
(Emerson-VTX block specification, Physical design, Spare cells), so that a
later fix can be made in the metal layers alone. The bench is no longer
locked, which let us close its two open faults, the random-start failures
and mutant 5. The RTL, the outline, the pins and the constraints are those
of release 1.3.

Spare plan at placement
-----------------------

``flow/spares.tcl`` runs after global placement, once the bank anchors, the
scan chains and the shared tie cells are done. Its first form planned each
unit's registers on their own and gave 100 clusters, because the scan, peak
list and kernel registers share the middle band and each unit was covered
again. Planned over all registers first, with units topped up to their share
of cells afterwards, it gave 72:

.. code-block:: text

   Spare clusters by unit (unit, register count, cells, clusters):
     bank         1016    4868  21
     input          48     186   1
     kernel        347    3051   5
     merge         605    3613   6
     output         92     436   1
     peak_list    2388    7605  14
     regs          204     879   2
     scan         1655   12504  22
   Spares: 72 clusters, 1800 cells of which 504 tie cells, 26519 um2

Legalization and repair at placement came out as in release 1.3 (average
displacement 2.7 um against 2.3 um, the same 114 buffers inserted by
``repair_design``, HPWL 1% longer), and so did the clock tree (leaf
buffers 57, 68 and 49 against 57, 66 and 47, worst setup +0.11 ns after
repair) and global route (overflow 0 in the first pass, worst setup
+0.10 ns against +0.11 ns). We therefore went on to the closing build
without a further trial.

The first placement named each spare tie net after its tie cell. OpenROAD
writes both into one Verilog scope, and Icarus stopped on the netlist of
the scan shift check (``'spare_c00_tiehi_0' has already been declared in
this scope``). The nets are now named by level (``spare_c00_low_0``), and
the build was restarted from placement (f239ba3).

Own checks with spares
----------------------

Every own script now counts spares as a class of their own (commit
30afe1a). On the placed database the old scripts failed: ``make
utilization`` counted 37,032 standard cells against 36,000, the floorplan
check found 6,243 of 6,387 flops on the chains, and ``scripts/cell_classes.tcl``
stopped on an unknown inserted cell. The goal of 36,000 now counts standard
cells other than spares and their tie cells, and prints the spares beside it.
Spare flops must be on no chain, spare clock pins must be tied or on a
clock, and the hold share is taken of the area without spares.

``make spare-check`` (``scripts/check_spares.tcl``) holds every spare of the
placed database in the final one. ``make spare-check-bad`` removes one spare
from the placed database and passes only when the check fails, which it did:

.. code-block:: text

   FAIL spares_present 1799/1800 all
   FAIL spare_cluster_mix 71/72 all

Closing build
-------------

The closing build ran in a clean checkout at f239ba3 at 8 threads, from an
empty build folder. Detailed route ended with 0 violations. Its first
``make signoff`` failed one group, while every other group that had finished
passed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 91 s
           fail slow_1p08V_125C: 1 of 36371 loaded nets have no or partial parasitics (unrouted or open?): spare_c35_low_3

The net is a spare tie net whose tie cell and ``sg13g2_buf_2`` load are
joined to its six other loads by a via that lands inside a Metal3 segment,
not at one of its ends. Sign-off's routing check passed it, but the
extracted network came out in two pieces, and the ECO stage's own extraction
gave the same. The ECO stage now reads ``report_parasitic_annotation`` after
each extraction, routes every partly annotated net again in the next round,
and counts it as a routing violation until then (8ccd7b5). We stopped that
``make signoff`` before DRC and LVS and ran the ECO stage again on the same
routed database:

.. code-block:: text

   eco: round 0, 1 nets partly annotated spare_c35_low_3
   eco: round 1, 118 nets rerouted, 36491 kept
   eco: round 1, 0 nets partly annotated
   eco: round 2, 0 routing violations, 0 antenna nets, 0 antenna rounds, 324 s
   eco: round 2 kept (5_4_eco_2), 1136 s in all

The views that ``make handoff`` wrote from the new final database equal
those committed at da2becd, so the second ``make signoff`` ran on the same
build with the ECO stage of 8ccd7b5.

Metal-only trial
----------------

``runs/trials/spare_trial.sh`` copies the final database into a flow variant
of its own and makes up a small change there: a spare inverter and a spare
flop of the nearest cluster keep an inverted copy of register-file bit
``config_split_width[2]``, clocked from the bit's own leaf. The script only
moves pins between nets. It places no cell and moves none, destroys the
wires of the six touched nets, routes them incrementally and writes the
result. Sign-off's ``frozen`` check then compares it with the final database,
keeping the base layers, pins, pin order and outline
(``runs/excerpts/release14_spare_trial.txt``):

.. code-block:: text

   trial: u_regs.config_split_width\[2\]$_DFFE_PN1P_ (sg13g2_sdfrbpq_1) at 862.56 1035.72
   trial: spare_c65_inv_1 (sg13g2_inv_1) at 823.68 1028.16
   trial: spare_c65_sdfrbpq_0 (sg13g2_sdfrbpq_1) at 815.52 1043.28
   trial: 0 routing violations, 0 antenna nets, 0 open segments
   PASS  frozen       4 of 4 items passed, 62 s

Its figures are 0 cells added, removed, resized or moved and 7 nets
rerouted, and ``base_layers`` reports 0 changes, fill cells included. The
spare inverter and flop lay 46 and 55 um (x plus y) from the register. The
routing took about 13 minutes at 4 threads, most of it in the router's
first passes over the whole design. The
trial did not judge timing, the function of the change or the other checks,
and its database is not part of the release. A real fix that takes a spare
flop into use also has to connect its reset and decide its scan, which the
trial left tied.

Bench
-----

Reset at power-up
~~~~~~~~~~~~~~~~~

The cause is in run record 21. ``rst_n`` and ``hresetn`` were low from time 0, so
neither had a falling edge. When the reset synchronizer started at 0 the core
reset had no edge either, and in RTL simulation an asynchronous reset acts
only on an edge, so registers behind a closed clock gate kept their start
values (``res_valid`` high at seeds 5 to 7, a touched-row mask with random
rows at seeds 2, 3 and 8 of the ``edges`` run).

- ``power_up`` in the bench now starts both resets high. Each is asserted
  after three edges of its own clock, with the tasks that the ``resets`` run
  uses, and the rest of power-up is as before.
- ``make random-start`` runs seeds 1 to 64 and is one of the own scripts of
  ``make signoff``.
- ``make random-start-ci`` runs seeds 1 to 8, which include every seed that
  failed before, and ``make random-start-bad`` builds a copy of the bench
  with both resets declared low, runs seed 5 and passes only when the script
  reports failed runs (exit 1, where a check that cannot run exits 2). Both
  are CI steps.

.. code-block:: text

   make random-start
   RANDOM-START SUMMARY: 512 of 512 runs passed, seeds 1 2 3 ... 64, build 37 s, runs 16 s

   bash scripts/random_start.sh --bad 1 2 3 4 5 6 7 8
   RANDOM-START SUMMARY: 37 of 64 runs passed, seeds 1 2 3 4 5 6 7 8, build 37 s, runs 1 s
   RANDOM-START FAIL: 27 of 64 runs failed

The old start fails the same 27 runs as in run record 21: seeds 5 to 7 of every
run on ``res_valid high while rst_n is low``, and seeds 2, 3 and 8 of the
``edges`` run with a first result 126, 140 and 111 cycles after its last
track, where the replay gives 31. With the new start no seed fails, so there
was no waveform to read.

The 64 seeds take 16 s of runs at four runs at a time, 0.25 s a seed, after
a Verilator build of 37 to 41 s. ``make random-start-ci`` took 44 s and
``make random-start-bad`` 40 s, so CI grows by about 1.5 minutes. All 64
seeds would add only about 14 s more to CI, if that is wanted later.

Mutant 5
~~~~~~~~

Two directed events now head the ``edges`` case, which the ``edges`` run
plays first after power-up, so the list fills from slot 0. The generator
checks each against the model with the field read as the stuck bit reads
it, and checks that the entry lands in slot 0 at a depth of 32:

- ``SPLIT_WIDTH`` = 8 and one hill 10 bins wide (15 class 3 tracks over five
  bins). Its configuration entry is in slot 0. The peak is split and counts
  2, and with a split width of 12 it would count 1.
- Default registers, 28 narrow peaks and the same 10-bin hill, which is
  entry 32 and so in slot 0. It is not split and the count is 29, and with
  a width of 14 it would count 30.

On a scratch copy of the RTL with the bit held at 1, the ``edges`` run failed
on both events, and it passed with the cases of release 1.3:

.. code-block:: text

   ERROR at 1939000 ps, cycle 272: event 0 (edges line 1, 15 tracks): result count 1, z0 -38, weight 15132, expected 2, -38, 7566
   ERROR at 3635000 ps, cycle 510: event 1 (edges line 2, 43 tracks): result count 30, z0 -438, weight 7566, expected 29, -438, 15132

The ``edges`` replay still holds every result to its edge, now 25 of 25 with
22 cycles of waiting for list room, so the events of the latency record keep
their one-cycle wait.

Bench runs
~~~~~~~~~~

.. code-block:: text

   make function
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        12 of 12 items passed, 19 s
   figures: bench_latency_cycles=111 bench_event_cycles=252 bench_traffic_start_ns=1083 bench_traffic_end_ns=2.1592e+05 bench_cycles=30651

   signoff run signoff/vtx.toml --only mutants --out build/signoff/mutants -j 4
   PASS  mutants      2 of 2 items passed, 117 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   5,all,caught,test=edges,"rtl/vtx_peak_list.sv:103: u_peak_list.g_slot[0].data[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 70)"

   make coverage
   lines     100 % (at least 90), 785 of 785 covered
   branches  99.567 % (at least 90), 230 of 231 covered; not rtl/vtx_reset_sync.sv:32 (cond_then)

The figures before come from the same mutants and coverage commands on a
clean checkout of commit 92b71a7, whose RTL, bench and cases are those of
release 1.3. Both runs drew the same mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - random start, seeds 1 to 8
     - 37 of 64 runs
     - 64 of 64 runs
   * - random start, seeds 1 to 64
     - not run
     - 512 of 512 runs
   * - mutants, all
     - 29 of 30, 1 equivalent
     - 30 of 30, 1 equivalent
   * - mutants, control
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
   * - survivors
     - 5, 91, 100
     - 91, 100
   * - lines, branches
     - 100 %, 99.567 %
     - 100 %, 99.567 %
   * - ``edges`` results held to their edge
     - 23 of 23
     - 25 of 25

Mutants 91 and 100 survive as before and keep their arguments in run record 12.
``make test-model`` passed 26 tests, ``make four-state`` passed with 922
values checked and no error, and ``make four-state-bad`` failed on its
injected defect as it must. The reset-alone runs of the ``resets`` run, with
the first access after each reset, are unchanged and pass.

Sign-off
--------

``make signoff`` on the closing build, with the ECO stage of 8ccd7b5 and the
views of da2becd, gave SIGNOFF PASS with 30 groups passed, DRC with the
kit's extra rules in 3,894 s and LVS 10 of 10, and every own script passed
(``runs/excerpts/release14_make_signoff.txt``):

.. code-block:: text

   RANDOM-START SUMMARY: 512 of 512 runs passed, seeds 1 to 64, build 1 s, runs 15 s
   SUMMARY check_spares: 13 passed, 0 failed
   PASS standard_cells 35541 36000
   PASS  parasitics   3 of 3 items passed, 83 s
   PASS  drc          3 of 3 items passed, 3894 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, levels, faults, record

The hand-off views are written one corner to a session
(``flow/handoff_liberty.tcl``), so the fast view cannot take the slow
corner's delays, and view timing agreed with the block within 1 ps or 1% at
both corners. The views equal those of da2becd, and the port check holds the
abstract's 167 pins, 177 supply shapes and size equal to release 1.1's.

The ``--record`` of that run wrote the ``vtx`` rows of ``runs/signoff.csv``, committed at
41f57b9, the release commit. ``signoff run signoff/vtx.toml --release`` at 41f57b9 on the same
build gave SIGNOFF PASS in 9 min (``runs/excerpts/release14_signoff.txt``).
As in earlier releases it left the kit's extra DRC rules out for a design of
over 10,000 cells, and the ``make signoff`` above ran them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS vtx: 31 passed; not applicable: frozen, levels, faults

Power by group comes from ``make
power-activity`` and ``scripts/power_groups.py`` on that run
(``runs/excerpts/release14_power/``).

Before and after
----------------

Release 1.3 figures are those of run record 22, from its released build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - standard cells other than spares (``make utilization``, at most 36,000)
     - 35,540
     - 35,541
   * - spare cells and their tie cells
     - 0
     - 1,296 and 504
   * - logic, registers, ties, clock gates
     - 20,932, 6,243, 1,098, 115
     - 20,932, 6,243, 1,098, 115
   * - clock tree, repair, hold, scan cells
     - 1,825, 5,140, 171, 16
     - 1,833, 5,150, 154, 16
   * - cell area, sign-off (at most 740,000 um2)
     - 683,978 um2
     - 710,945 um2
   * - spare and spare tie area
     - 0
     - 26,519 um2 (3.7%)
   * - power, workload at slow (at most 32.0 mW)
     - 30.695 mW
     - 30.751 mW
   * - registers, SRAMs, clock network, logic, spares
     - 9.738, 9.483, 8.107, 3.368, 0 mW
     - 9.749, 9.485, 8.163, 3.353, 0.001 mW
   * - setup WNS ``func``, slow / typ / fast
     - +0.293 / +1.645 / +2.388 ns
     - +0.326 / +1.672 / +2.403 ns
   * - setup WNS ``shift``, slow / typ / fast
     - +3.975 / +5.246 / +5.956 ns
     - +3.698 / +5.031 / +5.803 ns
   * - hold WNS ``func``, slow / typ / fast
     - +0.209 / +0.117 / +0.051 ns
     - +0.200 / +0.101 / +0.050 ns
   * - hold WNS ``shift``, slow / typ / fast
     - +0.209 / +0.117 / +0.051 ns
     - +0.200 / +0.101 / +0.050 ns
   * - hold-buffer share (under 8%)
     - 0.41%
     - 0.37%
   * - insertion, spread, skew with CRPR (``make clock-check``)
     - 2.254, 0.430, 0.456 ns
     - 2.251, 0.432, 0.491 ns
   * - ``clk`` levels, port-register window
     - 12, 0.270 ns
     - 12, 0.261 ns
   * - routed wirelength
     - 2,588,060 um
     - 2,613,446 um
   * - global-route overflow
     - 0
     - 0
   * - worst register to a spare cluster centre
     - none
     - 169.6 um (at most 200)

The spares cost 27,000 um2 of cell area and 1% of wirelength, and almost no
power, since their inputs are tied and their clock pins take no clock. The
skew rose by 35 ps, within the limit of 0.6 ns, and the other clock figures
are within a few picoseconds of release 1.3. Shift setup fell by about 0.2 ns
at every corner and func setup rose by 33 ps at slow, both from the repair
and routing of a changed placement.

Failed or unchecked
-------------------

- The first ``make signoff`` failed the parasitics check on one spare tie
  net, as described above. The ECO stage now repairs such nets, and the
  check passed on the released build.
- A spare cluster spreads when the clock tree is legalized: the widest,
  ``spare_c39``, spans 145 x 72 um in the final database against 59 um at
  placement. The reach is still met, since it is measured to the cluster's
  centre, but ``make spare-check`` sets no limit on the spread.
- The trial judged only the frozen check. Its timing and function were not
  checked, and a used spare flop's scan and reset were left as tied.
- ``make spare-check`` holds every spare as it was planned, so a metal-only
  fix that uses spares will fail it until the check learns which spares the
  fix took.
- The floorplan check's bad-input case ``chain_wrong_domain``
  (``make checks-bad``) cannot build its broken copy on the 1.3 or 1.4
  placement, because a repair buffer follows the scan-in buffer of chain 7.
  That target is not in CI or ``make signoff``, and it is listed as open.
- Mutants 91 and 100 survive as before, with their arguments in run
  record 12. The slot-0 placement of the two new ``edges`` events holds at
  ``PEAK_DEPTH`` = 32 only.
- ``make mutants`` passes no job count to the command, so it takes as many
  cores as the command chooses.
- The duplicates tool finds the database preamble of ``scripts/check_spares.tcl``
  in ``scripts/check_hold_share.tcl`` (13 lines) and the route settings of
  ``flow/eco.tcl`` in ``runs/trials/spare_trial.tcl`` (7 lines). After the
  release, ``flow/spares.tcl`` took its two copies of the median search into
  one procedure. Its plan on the release 1.3 placement, printed and written
  as DEF, is byte for byte what it was before.

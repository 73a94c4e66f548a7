Run 24: release 1.5, a metal-only fix on the spare cells
========================================================

Release 1.5 adds ``STATUS`` bit 2, ``EMPTY``, set once for each result with a
vertex count of zero, and reads ``ID`` as 0x5654_5802. It is a metal
revision of release 1.4: the change is made on release 1.4's routed database
with its spare cells, and every cell, its place and orientation, and the fill
stay as release 1.4 has them (Emerson-VTX block specification, Physical
design, Release 1.5 metal fix). The RTL, bench, model and flow of release 1.4
are unchanged, and ``eco/`` holds the patches that ``make eco-src`` applies
to a copy.

Two builds carry the figures below. The development build ran the fix at
commits cc99fa2 to f2809a5 on the database of run record 23's closing build,
with a whole sign-off of the fix (``signoff run
signoff/vtx_eco_status.toml``) that failed only ``record``, since the
configuration had no recorded rows yet. The closing build is a clean checkout
at 72ef231, whose ``make signoff`` gave the verdicts at the end of this
record. Its release 1.4 final database and its fixed database are byte for
byte those of the development build, and its sign-off figures of the fix
equal the development build's in all 104 but the simulator's run time.

Patch and bench
---------------

``eco/rtl.patch`` adds the toggle at the output unit, its copy and the
pending flag on the register unit's always-open core gate, the held flag and
``EMPTY``, with ``status_launch`` taking the pending flag as a fourth term
(specification, EMPTY path). The design review's rows E1 and E2 came from
the plan's review and are built in. ``eco/tb.patch`` extends every
``STATUS`` check of the bench to bit 2, reads ``ID`` as 0x5654_5802 and adds
the directed run ``+test=status``. ``eco/model.patch`` gives the model's
result an ``empty`` property. The case files are unchanged.

On release 1.4's RTL (``make eco-bench-old-rtl``), 8 of the 9 runs fail, as
they must:

.. code-block:: text

   workload, stalls, edges, fast, random:
     STATUS flags 000 miss 100, which events since the last clear set (1 OVERFLOW, 2 SATURATED, 4 EMPTY)
   resets, registers, status:
     read of 0x00 returned 0x56545801, expected 0x56545802
   status:
     weak track: EMPTY set 0 times for 1 zero-count results
     EMPTY not set within 16 hclk cycles of a zero-count result
   latency: passes (its events have no zero-count result)

On a scratch copy of the RTL with the event flop of the first plan, on a
``run``-gated leaf, ``status`` fails with "EMPTY set 2 times for 1
zero-count results" while ``stalls`` passes (review row E1).

On the patched copy, the development build's sign-off gave:

.. code-block:: text

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed      lines 100%, branches 99.58%
   PASS  mutants      2 of 2 items passed      main draw 100%, control 90%
   PASS  gatesim      18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

The control survivors are mutants 91 and 100, as in release 1.4, with their
arguments in run record 12. ``make eco-random-start`` passed 576 of 576 runs
(seeds 1 to 64, 9 runs each) in the closing build, and seeds 1 to 8 run in
CI.

Cone and spares
---------------

``eco/status_plan.py`` finds the nets that the fix taps by their function
over named registers and ports in release 1.4's netlist, with room under the
fanout limit of 8, and writes the plan. It found the no-flag-pending net
(``_18792_``), ``status_launch`` inverted (``_18799_``), the take
(``_20577_``), the read request and its inverse, "no read, or a read of
``ID``" (``_20265_``, the only form of the ``ID`` decode in the netlist), the
``STATUS`` address, ``hwdata[2]`` after its input buffer, ``write_mask[0]``
inverted (``write_mask[0]`` itself has a fanout of 8) and the zero-count
decode of ``res_z0`` (``_12027_``). ``eco/status_fix.tcl`` then takes the
spares by cluster and distance, moves the pins and routes the touched nets.

It took 29 spares: 19 gates and 5 flops of clusters 31, 48, 49 and 08, and 5
buffers for the toggle path (clusters 42, 37, 47, 38, 67). The specification
gives the table of flops, leaves and resets and the path's stages.

.. image:: release15_taken.png
   :width: 480
   :alt: Taken spares and the nets routed again, over the other spares

*The fixed database with every spare (magenta), the taken ones and the 73
nets routed again highlighted: the toggle path runs from the output unit on
the east edge, between the SRAM columns, to the register unit below the
north pins (make eco-picture on the development build).*

ECO rounds
----------

The first runs of the fix on the development build stopped on faults of the
script, each fixed before the next:

- The incremental global route was started after the edits, so the 29 new
  nets had no guides and stayed unrouted. It now starts before the first
  edit.
- A spare tie net whose loads had all been taken kept only its driver, and
  the detailed router stops on such a net (DRT-0222).
- Once routed, the new-path report showed two reset nets at fanouts of 10
  and 9 against 8, because the copy, the pending flag and the toggle had
  joined their neighbour's reset net. A flop now joins the net of its
  neighbour's reset tree nearest it that has room.
- Sign-off's frozen check counted one removed cell. The tie net above had
  been removed, which left the tie cell with nothing connected, and the
  frozen check counts such a cell as removed. Each cluster ties both of its
  flops' reset pins to one high tie, so a cluster whose two flops both take a
  reset leaves its tie without a load. The held flag, which has no reset, is
  now taken first and the copy last, from the nearest other cluster
  (``spare_c08``, at the end of the toggle path), and a tie net left empty
  takes back one unused spare input from another tie net of its cluster.

The kept run needed one round: 73 nets routed, 0 routing violations, 0 open
segments, 0 antenna nets and 0 partly annotated nets. The detailed router
left one open segment on the clock trunk net ``clknet_0_clock_trunk_029915``
after its first pass, which the open-segment check of the ECO stage found
and routed again.

Frozen figures
--------------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 5 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=79

79 of release 1.4's 36,644 nets were routed again (0.22%, goal at most 366):
the 73 that the fix touched and 6 that the router moved beside them. The
five clock-tree changes are the five spare flops, listed under ``except``.

Before and after
----------------

Release 1.4 figures are those of run record 23, from its released build.
Release 1.5 figures are from the development build's sign-off and own
checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup WNS, ``func``, slow / typ / fast (ns)
     - +0.326 / +1.672 / +2.403
     - +0.326 / +1.672 / +2.403
   * - setup WNS, ``shift``, slow / typ / fast (ns)
     - +3.698 / +5.031 / +5.803
     - +3.698 / +5.031 / +5.803
   * - hold WNS, ``func``, slow / typ / fast (ns)
     - +0.200 / +0.101 / +0.050
     - +0.199 / +0.101 / +0.050
   * - hold WNS, ``shift``, slow / typ / fast (ns)
     - +0.200 / +0.101 / +0.050
     - +0.199 / +0.101 / +0.050
   * - worst new path, setup at slow / hold at fast (ns)
     - none
     - +4.017 / +0.205
   * - clock insertion, spread, skew with CRPR (ns)
     - 2.251, 0.432, 0.491
     - 2.251, 0.432, 0.491
   * - ``clk`` levels, port window (ns)
     - 12 equal, 0.261
     - 12 equal, 0.261
   * - power of the workload (mW)
     - 30.751
     - 30.749
   * - cell area with spares (um2)
     - 710,945
     - 710,945
   * - wirelength (um)
     - 2,613,446
     - 2,618,351
   * - nets routed again
     - none
     - 79
   * - IR drop
     - 0.05%
     - 0.05%

The new paths are those into and out of the five flops and into the three
read-data registers whose input moved (``make eco-report``). The slowest is
the toggle's path through the five buffers and the event gate into the
pending flag, at +4.017 ns at slow, and the tightest hold is into the held
flag, at +0.205 ns at fast. No rewired net is over a slew,
capacitance or fanout limit. The clock figures are those of ``make
eco-clock-check`` and equal release 1.4's to the picosecond: the new sinks
sit on leaves of their own gates at the same depth.

What failed or went unchecked
-----------------------------

- The five new flops are off the scan chains, so the ``EMPTY`` logic and the
  new terms of the read data lose scan coverage. In scan capture
  ``empty_pending`` is unknown to a pattern generator and makes
  ``status_launch`` and the logic behind it unknown too (review row E4). The
  project has no pattern generator, so the lost faults were not counted, and
  the proposed remedy (a spare multiplexer that holds the new term off in
  test mode) was not built.
- ``make eco-function-check`` is a random comparison (65,536 patterns) of
  the touched registers, and sign-off's ``equiv`` gives the proof. On
  release 1.4's netlist the random check found ``hrdata[2]`` different in
  only 32 of 65,536 patterns, so it is weak on wide cones.
- Spares were chosen greedily in the order of the plan, so two gates of the
  read data sit 190 to 198 um from the nets they take. Every path through
  them has over 4.8 ns of slack at slow.
- ``make eco-report`` judges only the functional mode at the flow's two
  corners. Recovery and removal of the new reset pins, ``shift`` and the
  typical corner are judged by sign-off alone.

Verdicts
--------

The closing checkout built release 1.4's flow from an empty build folder
(``make flow-final``, 61 minutes at 8 threads beside the lock), and ``make
signoff`` at 72ef231 then ran both releases side by side in 88 minutes. Every own script passed on both
(``runs/excerpts/release15/make_signoff.txt``):

.. code-block:: text

   release 1.4: four-state, random start 512 of 512, scan shift 8 chains,
     floorplan 35/35, clock 16/16, hold share 6/6, utilization 10/10,
     outline, spare check 13/13, port check, view timing
   SIGNOFF PASS vtx: 31 passed; not applicable: frozen, levels, faults
   release 1.5: four-state, random start 576 of 576, scan shift 8 chains,
     floorplan 35/35, clock 16/16, hold share 6/6, utilization 10/10,
     outline, spare check 15/15 with 29 taken, function check 18/18,
     new-path report, port check, view timing
   PASS  drc          3 of 3 items passed, 3749 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS vtx-status: 31 passed; not applicable: levels, faults, record

The first attempt at this ``make signoff`` restarted the flow from
synthesis: the two releases, run side by side, wrote the flow's stage
settings at once from one ``vars.sh`` and mixed them. ``flow/flow.mk`` now
writes them one at a time under a lock (72ef231), and the flow then ran
once. Release 1.4 is judged against its record of run record 23, and the
fix's ``--record`` was committed at ad11dbe, the release commit.
``signoff run signoff/vtx_eco_status.toml --release`` at ad11dbe on the same
build gave SIGNOFF PASS (32 groups, lock, rebuilt views, record 20 of 20 and goals 11 of 11 among them). As for earlier releases, it left the kit's
extra DRC rules out, being a release of over 10,000 cells, and ``make
signoff`` ran them (``runs/excerpts/release15/release_signoff.txt``).


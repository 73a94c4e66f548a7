Run 27: two RTL faults of release 3.0, mended
============================================

The head mends two faults of release 3.0's RTL and lays both layouts out
again from the new netlist. Neither changes a port, a register of the map
or the plan.

Short core reset during a status message
----------------------------------------

A ``rst_n`` pulse of a core period or less, two or three core cycles after a
zero-count result, could leave the core on the register reset values until
software wrote a configuration register again. The bench's ``status`` run
now ends with 122 such pulses (3 ns and one core period, 4 to 34 ns after a
zero-count result, with a programmed register set and a probe after each
sweep). On release 3.0's RTL it failed at 140.28 MHz::

    event 384 (built probe, 1 tracks): result count 0, z0 0, weight 0, expected 1, -46, 609

The reset clears the core's ``status_request`` while the ``hclk`` side may
still hold it in its synchronizer. The core then saw the acknowledge low, and
launched the core-reset message at once. The acknowledge of the cut message
rose a core cycle later and ended the new request before any ``hclk`` edge
sampled it, so the ``hclk`` side never asked for an update. In the same
window the held status changed within about 1 ns of the ``hclk`` side's take
of the cut message.

The core's first status launch after ``rst_n`` now waits 15 core cycles
(``vtx_regs``, ``launch_wait``). The cut message's acknowledge rises at most
two ``hclk`` periods after the reset and reaches the core two core cycles
later, at most 40 ns, against at least 94 ns of wait at 160.32 MHz. The core
then waits for that acknowledge to fall as before. The configuration
crossing needs no such wait: its request lasts at least one ``hclk`` period,
longer than a core period, and the core loads in every cycle of it.

Latency of a short event after a full one
-----------------------------------------

The ``latency`` run now holds two pairs of the specification's worst case,
each a full event A with many kept peaks in its last rows and then at once a
short event B of 43 tracks on two rows of every three, with
``VERTEX_THRESHOLD`` 262,143 so that every result is the same at every
depth. On release 3.0's RTL both B events left 253 cycles after their last
track at ``PEAK_DEPTH`` = 32.

- Pair 1: A keeps 64 peaks in rows 112 to 127 (past every accepted limit),
  and B keeps none. A's rows waited 15 cycles for room, because a row token
  took 4 slots even when the event could keep no more peaks, and the slots
  of peaks past the limit came back only 7 edges after the token.
- Pair 2: A keeps 32 peaks in rows 120 to 127, a full list at 32, and B keeps
  32. Here no slot is wasted. B's first rows waited for A's 32 entries to
  be read, one a cycle, since each of B's rows held 4 slots for 4 edges.

Two changes to the scan's credit, each in ``vtx_scan``:

.. list-table::
   :header-rows: 1

   * - RTL
     - pair 1, B
     - pair 2, B
   * - release 3.0
     - 253
     - 253
   * - pool of peak slots with the hill room
     - 239
     - 253
   * - and the lookahead on coming reads
     - 239
     - 247
   * - with the needs registered and the hill room a cycle late
     - 240
     - 247
   * - with the pool's hill room two cycles late and the lookahead from the
       cycle before (released)
     - 241
     - 248

- The peak slots of an event's tokens before the hill stage are held as one
  pool, the smaller of their capacity and the event's hill room, so no slot
  is held for a peak past the limit and every kept peak's slot is known at
  the hill stage.
- A token may count on the slots of up to 6 entries that pass 1 will read
  before the token writes, which the list then holds.

The credit went through four versions, each judged by the flow's own timing
at placement (ideal clocks) or by ``make path-families``:

.. list-table::
   :header-rows: 1

   * - credit
     - worst slack of the credit
     - where
   * - pool and lookahead worked out in the issue cycle, with a promise count
     - -3.44 ns, placement, landscape
     - hill logic through the pool into ``promised``
   * - one signed count, the needs worked out in the issue cycle
     - -1.72 ns, placement, landscape (derivative -0.90 ns)
     - ``token2_config`` through the need into ``issue_read`` and the group
       select
   * - needs registered at the edge before for each kind of token
     - -1.87 ns, placement, landscape
     - hill logic through the hill room into ``final_need``
   * - and the hill room a cycle late
     - -0.085 ns, placement, 160.32 MHz
     - beside the compare stage's -0.456 ns

The fourth holds the pool up to 4 slots too large for the cycle after a
token's hill stage, which costs pair 1 one cycle. Two closing builds were
stopped at global route, judged at 160.32 MHz and the slow corner by ``make
path-families`` (release 2.0's development build there: -0.204 ns, TNS
-2.109 ns):

.. list-table::
   :header-rows: 1

   * - commit
     - worst, TNS
     - the credit's paths
   * - b2cf4dc
     - -1.420, -16.5 ns (scan)
     - ``r6_peak`` through the peak limit, the write count and the lookahead
       into ``credit_room`` (-1.420 ns), the hill logic into ``credit_base``
       (-0.889 ns)
   * - fd591c1: the r6 write count from registers carried from the hill
       stage, five sums chosen by ``hill_written``
     - -0.634, -10.177 ns
     - ``r6_config`` through the occupancy into ``credit_room`` (-0.634 ns),
       ``hill_taken`` through the hill room into ``final_need``
       (-0.235 ns), the hill logic through the limit (-0.293 ns)
   * - fb5ca84: the lookahead from the occupancy register less two, the
       pool's hill room an edge later still, the limit applied to each
       count beforehand
     - -0.290, -0.827 ns
     - the credit's worst -0.121 ns (``current_lowest`` into
       ``credit_room``); the worst of all is release 2.0's slot-gate
       family (``room`` into a slot gate of the list)

The last two changes only hold back (pair 1 at 241, pair 2 at 248 cycles);
every other run gives the same results.

``make latency-depths`` builds the latency case at every accepted depth:

.. list-table::
   :header-rows: 1

   * - ``PEAK_DEPTH``
     - latency case, worst
   * - 32
     - 248 cycles
   * - 33
     - 247 cycles
   * - 34, 35
     - 246 cycles
   * - 36 to 38
     - 245 cycles
   * - 39 to 48
     - 244 cycles

(``make latency-depths`` at fb5ca84; 17 of 17 pass.)

With the lookahead taken out (``make latency-depths-bad``), depth 32 fails
at 253 cycles.

What the mend leaves open
-------------------------

The locked bench's ``edges`` run replays release 3.0's credit rules. Two of
its 25 results now come earlier than it gives: event 8 (the overflow event)
at 65 cycles instead of 68, and event 24 (narrow then weak rows) at 135
instead of 139. The other 23 land at the replay's edge. The run is listed in
``tb/pending``, and with it coverage, mutants and the gate-level runs, which
sign-off starts only when every run passes. ``scripts/random_start.sh``
reports runs listed there as open rather than failed.

``tests/bench/edges_replay.patch`` brings the replay to the specification's
rules. It was written from the specification text alone, without the RTL,
and the readings that it found open were made plain in the text. A replay of
the latency run in a scratch copy gave its 12 results at their edges too,
where the replay before the last two changes of the text gave 240 and 247
for the two pairs. The lag of the pool's hill room changes no issue decision
in either run, so no run tells it from a one-edge lag.

The stand-in's draw first left the two ``first_row`` mutants alive (the
value after ``first_row <= 1'b0`` in the start branch, and ``first_row``
held at 0). They change a result only when an event's first row waits
exactly one cycle for room, and every event of the generated edges case is
played alone from an idle back end, so no case event can reach them. The
patch therefore adds a directed pair to the bench: a long event with four
kept peaks a row in rows 121 to 126, then a short event whose first row
waits exactly one cycle. Only a start at row 121 gives that wait. Main
mutant 3 (``u_kernel.k3_increment[68]`` stuck at 0) cannot change a port,
since the largest tap for bin b+3 is 34 and the increment at most 134.

.. list-table::
   :header-rows: 1

   * - stand-in
     - edges replay
     - mutants, main / control
   * - replay only (4f528e2)
     - 25 of 25, 11 cycles of waiting
     - 27 of 30 / 18 of 20
   * - and the directed pair (77f1974)
     - 27 of 27, 12 cycles of waiting
     - 29 of 30 / 18 of 20

``make equiv`` no longer holds ``vtx_scan`` to release 1.5, whose behaviour
the head changes on purpose, and lists ``vtx_scan.sv`` and ``vtx_regs.sv``
under ``[changed]`` with their reasons. The other six units are proved as
before. ``make four-state`` failed to compile fb5ca84's scan, which read
three r6 registers above their declarations (Icarus binds a name only after
it); commit 278547b moves the declarations.

Closing build
-------------

The closing build ran in a clean checkout at fb5ca84 with ``build/`` empty.
Its ``make signoff`` built one synthesis and both layouts side by side (12:54
to 15:41 on a machine shared with other jobs) and was then stopped, so that
the rest could overlap: the landscape's two sign-offs started at 15:14 on
its final database, the derivative's at 15:42, and every own script, both
hand-offs and both ``views`` targets ran beside them on the same build.

The ECO stage kept round 2 in the landscape (setup +0.023 ns at slow,
160.32 MHz, hold +0.051 ns) and round 3 in the derivative (setup +0.116 ns,
hold +0.050 ns), where round 1 had traded the routed database's hold miss
and 29 slew faults for -0.355 ns of setup.

.. list-table::
   :header-rows: 1

   * - sign-off, slow / typical / fast (ns)
     - landscape, 140.28 MHz
     - landscape, 160.32 MHz
     - portrait, 140.28 MHz
   * - setup, ``func``
     - +0.742 / +1.878 / +2.490
     - +0.023 / +1.387 / +1.999
     - +0.116 / +1.572 / +2.298
   * - setup, ``shift``
     - +3.287 / +4.774 / +5.629
     - +2.396 / +3.883 / +4.738
     - +1.619 / +3.814 / +5.066
   * - hold, both modes
     - +0.224 / +0.114 / +0.051
     - the same
     - +0.186 / +0.109 / +0.050
   * - static IR drop
     - 0.06%
     - 0.07%
     - 0.08%

Own scripts on the closing build:

.. list-table::
   :header-rows: 1

   * - script
     - landscape
     - portrait
   * - ``make clock-check``: insertion, spread, skew, levels, window
     - 2.298, 0.459, 0.457 ns, 12, 0.276 ns
     - 2.314, 0.429, 0.491 ns, 12, 0.239 ns
   * - ``make utilization``: standard cells (limit 38,500)
     - 38,276
     - 37,460
   * - ``make hold-share``
     - 0.39% (171 buffers)
     - 0.47% (200 buffers)
   * - ``make spare-check``
     - 147.5 um, 106 clusters
     - 154.0 um, 82 clusters
   * - ``make scan-enable`` (bound 28.0 ns)
     - 28.141 ns, FAIL
     - 28.031 ns, FAIL
   * - scan shift, floorplan, outline checks
     - pass
     - pass

The ``scan_en`` edge now misses its own bound on both layouts (release 3.0:
22.827 and 24.707 ns). The flow builds the ``scan_en`` chain of small
buffers again with each netlist (design review H9), and nothing of this
change was aimed at it.

At 16:50 the three sign-offs had passed every group that had finished but
the four of ``tb/pending`` (bench, coverage, mutants and gate-level runs,
OPEN) and ``rebuilt``, which found no built views because the landscape's
sign-offs started before its hand-off. At d6aa82b, which commits this
build's views, ``signoff run --only lock,rebuilt`` passes for the three
configurations. The DRC with the kit's extra rules had then run for 95
minutes, with levels, goals, faults and the record after it, on a machine
shared with CI and other jobs.

``make four-state`` did not compile fb5ca84's scan under Icarus, which binds
a name only after its declaration. 278547b moves three declarations, and
four-state passes at both periods. ``signoff run --only equiv`` of ``vtx``
with 278547b's RTL against this build's netlists passes (6 of 6).

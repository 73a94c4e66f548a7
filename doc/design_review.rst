Design review
=============

The plan was reviewed twice before design work, each time by readers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults they could show.
Each finding below held for the plan as reviewed, and the specification was
changed for it. The last column names the bench run or flow step that shows
the fix. Run names are those of the top-level testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``res_ready`` falls while ``trk_ready`` is high. With every gate frozen
       the skid entry cannot take the track of the next cycle, and the frozen
       ``trk_ready`` flop stays high, so later tracks are dropped and a lost
       ``trk_last`` merges two events.
     - high
     - The input unit and the ``trk_ready`` flop are never frozen, and the
       next ``trk_ready`` is formed from the stall in the same cycle.
     - ``stalls``: random ``res_ready`` and stalls in the cycle a track and a
       ``trk_last`` transfer
   * - R2
     - The stall was ``res_ready`` low with or without a result. A receiver
       that waits for valid holds ready low after reset, the clear sweep
       freezes at row 0 and the block hangs.
     - high
     - The stall is ``res_valid & ~res_ready``.
     - ``stalls``: receiver that raises ready only after valid
   * - R3
     - A 252-track event followed by a 1-track event puts the two last tracks
       one cycle apart. A full 128-row scan and a peak list held until the
       result gave the short event 277 to 384 cycles of latency.
     - high
     - Touched-row masks, one zero row for each gap, a circular peak list
       freed as pass 1 reads it, and the configuration carried with each
       event. The remaining bound is derived in the specification.
     - ``latency``: 252 then 1, 200 then 80, 252 then 64 with late peaks
   * - R4
     - Two equal neighbours give differences +, 0, -. A strict sign change
       finds no peak and a loose one finds two. A run clamped at 65,535
       fails the same way.
     - high
     - A maximum is a rise, any run of flat steps, then a fall, reported once
       at the first bin of the run, across row boundaries.
     - ``edges``: equal pair and saturated run
   * - R5
     - A synchronized ``hresetn`` reaches the slave two edges late, so a
       write in the first cycle after release completes OKAY and is lost.
     - high
     - ``vtx_regs`` uses ``hresetn`` directly. Its release is timed as a
       north input.
     - ``resets``: write and read in the first cycle after ``hresetn``
   * - R6
     - A toggle crossing reset on both sides can leave the core on an old
       threshold after an ``hresetn`` pulse, and two close writes can change
       held data while the core captures it.
     - high
     - Four-phase handshake with held data, a dirty flag, and one update each
       way after each reset.
     - ``resets`` and ``registers``: ``hresetn`` after an even number of
       writes, ``rst_n`` alone, back-to-back writes
   * - R7
     - Ungated SRAM clock pins sit about 0.57 ns earlier than deep peak-list
       flops, which uses the 0.6 ns skew, and a planned SRAM lead put the
       SRAMs 0.75 ns from the mean, outside the 500 ps port window.
     - high
     - No SRAM lead. Every core register and SRAM clock pin sits below
       exactly one clock gate, the always-enabled ones included.
     - own skew and insertion script after the clock tree; sign-off clocks
   * - R8
     - SRAM hold is 0.85 to 1.07 ns at the slow corner against about 0.32 ns
       of clock to output, so about -0.77 ns of hold slack.
     - medium
     - Delay cells on every address, data and control pin of the SRAMs, on
       the register side of the stall gate, placed by hold repair at both
       corners.
     - hold at both corners in sign-off; own hold-buffer share script
   * - R9
     - A threshold on the size of the sign change is a curvature test. A broad
       vertex has small differences and a lone track large ones, so a
       threshold between them keeps noise and drops the vertex.
     - medium
     - The threshold applies to the height of the maximum.
     - ``edges``: broad vertex and lone track
   * - R10
     - With merge distance 4 and split limit 6, a peak joins its shoulder,
       the joined span is split into two vertices below the threshold, and
       the count falls from 1 to 0.
     - medium
     - Only peaks as found by the scan are split. A joined peak is never
       split.
     - ``edges``: split and joined-shoulder pair

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A register write finds an update in flight while the core is in reset
       or stalled, and wait states on ``hreadyout`` hold the fabric until the
       core answers.
     - high
     - Every write completes with no wait state. A dirty flag sends the
       latest values when the handshake is free again.
     - ``resets``: writes while ``rst_n`` is low and while stalled
   * - S2
     - With 48 peaks in the last rows of a full event, pass 1 empties the list
       36 cycles after the scan ends, so a 64-track event that follows reaches
       261 cycles of latency.
     - high
     - The peak list is circular and frees each slot as pass 1 reads it. The
       next scan starts when the previous one has read its last row.
     - ``latency``: full event with late peaks, then 64 spread tracks
   * - S3
     - After an odd number of updates, an ``hresetn`` pulse during a stall
       makes a toggle handshake look complete, so the core keeps old values
       while the registers read their reset values.
     - high
     - Level handshake. After a reset each side waits for the other side's
       synchronized level to be low before it requests, and the core side of
       the handshake is never frozen.
     - ``resets``: ``hresetn`` pulse during a stall after an odd number of
       updates
   * - S4
     - A maximum rejected by the threshold restarted the running minimum, so
       two vertices separated by a deep valley were stored with a shallow one
       and joined.
     - medium
     - Only a kept peak restarts the running minimum.
     - ``edges``: rejected-maximum valley case; model unit test
   * - S5
     - Position, height and weight of a joined peak were undefined, and a
       summed weight could wrap in 18 bits.
     - medium
     - A joined peak takes the higher peak's position and height (lower z on a
       tie), the left valley, and the sum of weights saturated at 262,143.
     - ``edges``: join with weights past 18 bits; model unit test
   * - S6
     - Peak width was undefined, yet it decides which peaks are split.
     - medium
     - Width is the number of bins of the peak's hill above the peak
       threshold. An entry is written when its hill closes, so its width is
       final.
     - ``edges``: split case; model unit test

Clock-gate enables of release 1.3
---------------------------------

Release 1.3 narrows four gate enables (specification, "Clock gating"). We
reviewed that change against the specification and the RTL that carries it.
For every register below each narrowed gate we checked that it loads its own
value in every cycle in which the enable is low, and we worked the cases below
cycle by cycle. Enable timing was read at the slow corner with the functional
constraints and placement parasitics, on the clock tree and global route
databases of the first closing build of release 1.3 (f2c582e), and hold at
the fast corner on the first of them. The locked bench passes 12 of 12 and
the four-state check passes on this RTL, but neither can show G1, which is a
timing fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A result waits with ``res_valid`` high, and the stall holds a
       saturating add in A3 of a bank. In cycle N ``res_ready`` rises 3.2 ns
       after the edge, as the result port allows. The stall falls, the bank's
       ``saturated`` rises, and ``status_saturated`` reaches the enable of the
       register file's ``clk`` gate 2.86 ns after ``res_ready``. That gate
       sees its clock about 0.8 ns ahead of the registers below it, so the
       enable misses setup by 0.21 ns after the clock tree and by 0.17 ns on
       the global route database. It is the worst endpoint of the block, with
       eleven failing paths from ``res_ready``, and timing repair at the clock
       tree stage left it failing. The gate can stay closed at edge N+1, so
       ``saturated_pending`` is not set, A3 moves on, and ``SATURATED`` can
       miss the event. ``status_overflow`` carries the same stall term. At
       the D pin of ``saturated_pending``, where it ended before the change,
       the same path has 0.49 ns of slack.
     - high
     - Clock ``overflow_pending`` and ``saturated_pending`` from the
       always-enabled ``clk`` gate of the synchronizers, and take
       ``status_overflow`` and ``status_saturated`` out of the enable. Every
       term left in the enable then comes from a register, and the stall ends
       at a D pin again. Taken into the RTL.
     - setup at the slow corner in sign-off. The released build (flow of
       b8c7c7f) carries the fix, and its ``slack`` group, which times every
       setup, hold and clock-gating check of both modes at each corner,
       passed 42 of 42 in ``make signoff`` at de71a00 and in the release run
       at 3834e76, with +0.293 ns of worst setup at slow (run record 22). The
       slack of this enable itself was not read on that build.
   * - G2
     - The specification ("Stall") still puts the stall in the enable of every
       core clock gate except the always-enabled ones and the peak-list slots. The
       input gate is no longer always enabled and must never be frozen, and
       the stall can only open the register file's ``clk`` gate. A stall term
       added to the input gate by that sentence would bring back R1.
     - low
     - Name the input gate and the register file's ``clk`` gate among the
       gates that the stall does not freeze. Done in the specification.
     - the specification's "Stall" section; ``+test=stalls`` for the input
       unit under stalls

We also worked the cases below and found no fault. Each line gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - case
     - severity
     - reason for none
     - covered by
   * - G3
     - Stall in mid-event, and a stall in the cycle that ``trk_last``
       transfers.
     - none
     - A track that transfers opens the input gate by its push, and a held
       track keeps it open. The count, the read pointer and ``trk_ready``
       therefore follow the stall as before, and ``trk_ready`` falls at the
       edge at which the skid buffer fills.
     - ``stalls``
   * - G4
     - Input gate closed with no push and an empty buffer.
     - none
     - Nothing is popped or written, and with a count of zero the next
       ``trk_ready`` is ``open``, which the enable compares. ``open`` rises
       once after the clear sweep and falls only in reset.
     - ``stalls``, ``resets``
   * - G5
     - Stall in the cycle right after an SRAM read, and a stall of several
       cycles there.
     - none
     - ``read_done`` is loaded in the unstalled read cycle and is held by the
       control gate through the stall. The capture is taken at the edge that
       ends the first unstalled cycle, from data out that the macro holds.
       A read in that cycle meets the capture at the same edge, as before.
     - ``stalls``, ``random``
   * - G6
     - Capture gate closed while ``run`` is high.
     - none
     - ``read_done`` is low only after an unstalled cycle with no read, and
       that cycle's edge, or an earlier one, already took the last read's
       data. The capture flops then equal the data out.
     - every bench run
   * - G7
     - ``rst_n`` alone in mid-traffic, and the first SRAM read after it.
     - none
     - ``read_done`` resets low, so a capture cut by the reset is not
       taken. The clear sweep only writes. A2 takes SRAM data only for a
       request that read, and the scan only on a read token, so the stale
       capture is never used. The first read sets ``read_done`` and is
       captured one edge later.
     - ``resets``
   * - G8
     - ``rst_n`` alone at the register file, and the first track after it.
     - none
     - The ``clk`` gate is open in reset. After it, the synchronized request
       and the pending core-reset launch open it for each load. The first
       track opens the input gate by its push.
     - ``resets``
   * - G9
     - ``hresetn`` alone in mid-traffic, and a write and a read in the first
       ``hclk`` cycle after it.
     - none
     - A transfer is in the ``hclk`` enable, and the acknowledge synchronizer
       samples on its own always-enabled gate, so the update after the reset
       launches and opens the gate.
     - ``resets``
   * - G10
     - Every register of the ``hclk`` and ``clk`` gates of the register file
       with its enable low.
     - none
     - Each next value differs from the present one only under a transfer, a
       data phase, a launch, a landing, an acknowledge edge, a synchronized
       request or a flag, and each of those is in the enable. The write mask
       is read only after the transfer that loads it.
     - ``registers``, ``resets``
   * - G11
     - Scan shift through the new gates.
     - none
     - ``scan_en`` opens every gate, the two new synchronizer gates included,
       and holds ``MEN`` low. ``read_done`` and the capture flops shift like
       any other scan flop.
     - scan shift simulation on the final database of the released build, in
       ``make signoff`` at de71a00: 8 chains, 937 bits each, 0 errors (run
       record 22). It does not observe ``MEN``, so that shifting never writes
       the arrays is not simulated.
   * - G12
     - Scan capture with ``scan_en`` low.
     - none
     - Each new enable is a function of scan flops and ports, and ``test_mode``
       brings ``rst_n`` to the reset terms directly, so the pattern generator
       controls every gate. Coverage behind the gates was not measured.
     - not covered. The project generates no scan patterns, and
       sign-off's equivalence and gate-level runs hold ``scan_en`` and
       ``test_mode`` at 0, so capture behind these gates is not checked.
   * - G13
     - First and last cycle of a scan pass.
     - none
     - The first row read sets ``read_done``, and the capture is taken before
       the row compare uses it. After the last read ``read_done`` falls only
       once the capture has been taken. Gap and final rows use no capture
       data.
     - ``edges``, ``latency``
   * - G14
     - First and last cycle of a merge pass.
     - none
     - No merge or output register sits below a changed gate. The merge
       configuration comes from the configuration entry, which the scan takes
       from registers that load only with a synchronized request.
     - ``edges``, ``registers``
   * - G15
     - Timing of the other new enables.
     - none
     - The input gate enable has 1.44 ns of setup slack through
       ``trk_valid``, the ``hclk`` gate 4.23 ns and the capture gates 0.48 to
       0.74 ns through the stall. Hold is at least 0.43 ns at the fast corner
       on all four kinds. The synchronizer outputs reach the enables through a
       few local gates. The latch of the gate ignores its enable while the
       clock is high, so only setup and hold matter.
     - setup and hold in sign-off. On the released build (flow of b8c7c7f)
       the ``slack`` group passed 42 of 42 in ``make signoff`` at de71a00 and
       in the release run at 3834e76, with +0.293 ns of worst setup at slow
       and +0.051 ns of worst hold at fast (run record 22). The slacks above
       were read on the first closing build and were not read again on the
       released one.
   * - G16
     - A reset asserted asynchronously into an enable.
     - none
     - The reset terms may open a gate at any point in the cycle. Every
       register below such a gate is then in reset, or is held data whose
       launch is low, so a short clock pulse loads its own value.
     - not covered. ``resets`` asserts each reset in mid-traffic, but the
       bench runs on RTL and at gate level without cell delays, so a clock
       pulse cut short by a reset cannot occur in them.

Release 1.5 metal fix
---------------------

The plan of the ``EMPTY`` and ``ID`` change was reviewed before design work
by a reader who had no part in it, given the requirements, the released
interface, specification and RTL. Two faults were shown, and the plan was
changed for both (E1, E2). The change as built was then reviewed again by
another such reader, given the requirements, the interface and the
specification's sections "Crossings", "EMPTY path", "Modes and test", "Spare
cells" and "Release 1.5 metal fix", with the RTL patch, the ECO's plan and
its slack report. That reader ran nothing. Its findings are E3 to E15.
Sign-off runs named below are those of the ``vtx-status`` configuration in
the closing build of release 1.5 (run record 24).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An event flop at the output unit sits on a gated leaf, since every
       output gate takes ``run``. A zero-count result loads, the receiver
       stalls in the next cycle, so the flop holds 1 while the pending flag
       is launched and cleared. The pending flag sets again, and ``EMPTY``
       returns one handshake later, after software cleared it, with no new
       empty result. On ``result_clk`` the flop would hold until the next
       result and ``EMPTY`` could never be cleared.
     - high
     - The event is a toggle on ``result_clk`` that inverts once for each
       zero-count result, copied every cycle by a flop on the always-open
       gate of the pending flags. Their difference sets the pending flag. The
       stall-carrying result-load net gets no new load.
     - ``status``: zero-count results with stalls of 1 to 150 cycles and with
       a receiver that raises ready one cycle after valid, each followed by a
       clear and a check that ``EMPTY`` stays clear. On a copy of the RTL
       with the event flop of the first plan, ``status`` fails ("EMPTY set 2
       times for 1 zero-count results") while ``stalls`` passes. Mutants on
       the patched RTL (30 of 30), and sign-off's gate-level simulation of
       the fixed netlist.
   * - E2
     - Sign-off's crossing check matches qualified crossings by name. The new
       held flag is a spare instance, so its path from ``clk`` to ``hclk``
       would match no entry and the check would fail.
     - medium
     - The held flag's output net is named ``u_regs.status_held_empty``, and
       the fix's sign-off configuration lists it as a qualified crossing.
     - sign-off ``crossings`` of ``vtx-status``, 7 of 7
   * - E3
     - ``rst_n`` asserts within two core cycles of a zero-count result, or
       within one handshake when a message is in flight. The pending flag is
       cleared before it is sent, so ``EMPTY`` is never set for a result that
       was offered. The interface did not say so.
     - medium
     - The interface's reset table states that a flag event still pending in
       the core at ``rst_n`` is lost, and gives the window. The same holds
       for ``OVERFLOW`` and ``SATURATED`` since release 1.0. No RTL change.
     - ``status``: ``rst_n`` alone at 1, 3, 5 and 7 cycles after a load, each
       with a recovery check
   * - E4
     - In scan capture the five new flops are off the chains and unknown to a
       pattern generator. ``empty_pending`` selects the new term of
       ``status_launch``, so the launch, the core-side gate's enable, the D
       inputs of ``status_request`` and ``core_reset_pending`` and the held
       enables, all logic of release 1.4, become unknown in capture.
       ``EMPTY`` is unknown at bit 2 of ``STATUS`` reads, and the clear path
       of ``EMPTY`` cannot be tested at all.
     - medium
     - Open in release 1.5, whose layout could not change; the project has no
       pattern generator, so the lost faults were not counted. Closed in
       release 2.0, where the change is part of the source and the five
       flops are ordinary scan flops on the chains of their clocks.
     - release 1.5: listed as open in run record 24. Release 2.0: the scan
       stitch's chain report (the five flops on chains 0 to 7) and
       ``make scan-shift`` on the closing build (run record 25)
   * - E5
     - ``hresetn`` while ``EMPTY`` is pending in the core or in flight.
       ``EMPTY`` reads 0 after the release, and the message then lands and
       sets it again a few hundred nanoseconds later with no new result. A
       message whose request had already fallen is lost.
     - low
     - The interface's reset table gives this outcome.
     - ``status``: ``hresetn`` alone with ``EMPTY`` set and in flight at 2 to
       14 cycles, and across a load, where the bench accepts either outcome
   * - E6
     - The interface gave the time from an event to a readable flag as "a
       few cycles of each clock", which a testbench cannot check.
     - low
     - The interface gives 16 ``hclk`` cycles with no message in flight.
     - ``status``: fails when ``EMPTY`` is not set within 16 ``hclk`` cycles
       of a zero-count result
   * - E7
     - The crossing reason said that held status is stable while
       ``status_request`` is high, but a take happens after the request has
       fallen. The crossing is safe because held data changes only at a
       launch, which waits for the acknowledge to fall after the take.
     - low
     - The reason in both sign-off configurations and the specification's
       sentence give that argument.
     - sign-off ``crossings``
   * - E8
     - The specification said that no gate enable changes, while the
       function of the core-side gate's enable gains ``empty_pending``
       through ``status_launch``.
     - low
     - Reworded: no gate needs a new term of its own.
     - ``make eco-function-check`` compares that enable with the patched RTL
   * - E9
     - The specification said the fix took all four flops of the register
       unit's two clusters, while it took three and one of a third cluster.
     - low
     - Reworded as the first plan, changed for the tie cells.
     - ``make eco-spare-check`` with the list of taken spares
   * - E10
     - ``make eco-report`` gives only the setup and hold of new paths in the
       functional mode. It has no recovery or removal figure for the four new
       reset pins, no ``shift`` mode and no whole-design timing after five
       leaves gained a sink.
     - low
     - Those are judged by sign-off, which times every check of both modes
       at each corner, and by ``make eco-clock-check``.
     - sign-off ``slack`` of ``vtx-status``; ``make eco-clock-check``
   * - E11
     - "Stall" said that a receiver that waits for valid never stalls the
       block, and that the status inputs are two bank flags. Such a receiver
       stalls one cycle for each result, and ``status_overflow`` comes from
       the scan unit.
     - low
     - Both sentences corrected.
     - ``stalls`` (a receiver that raises ready only after valid)
   * - E12
     - "Modes and test" said that every flop is a scan flop and that
       ``scan_en`` reaches every clock gate, while the spare flops and spare
       clock gates of release 1.4 have their scan enable tied low.
     - low
     - Reworded for functional flops and gates.
     - ``make scan-shift`` (eight chains unchanged)
   * - E13
     - The cone table gave no fanout for the zero-count net.
     - low
     - The figure (4) is given.
     - ``make eco-report``: no rewired net over a limit
   * - E14
     - The frozen keep list does not bound the layers of the rewired nets,
       and the chip's use of TopMetal2 over the block depends on that.
     - low
     - The fix routes with the flow's layer range, Metal2 to Metal5, and the
       locked limits hold the top routing layer at Metal5.
     - sign-off ``routing`` of ``vtx-status``
   * - E15
     - Question: the toggle inverts at ``run & is_end``, while ``res_valid``
       also needs ``sweep_done``. An end entry during the clear sweep would
       set ``EMPTY`` with no result offered.
     - none
     - Not read in the merge and scan units. The bench fails on any flag
       that no event set since the last clear, and passes.
     - ``resets``, ``status`` (``rst_n`` in mid-traffic)

Release 2.0 speed grade
-----------------------

The plan of the 160.32 MHz grade was reviewed before design work (F1 to F5,
in the plan's review). We give each finding here with the run that covers it
in release 2.0. F6 was found while building the fix of F1. The change as
built was then read by a reviewer who had no part in it, and its findings
follow as F7 onward. Runs named below are those of run record 25.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``res_ready`` had +0.327 ns at slow in release 1.5, and its room
       falls from 3.718 to 3.227 ns at 6.237 ns, so the released layout would
       miss (we measured -0.140 ns on release 1.5's sign-off layout, into the
       ``a5`` gate of bank 3). The stall tree to a gate has about 2.2 ns once
       the gate's early clock is counted.
     - high
     - The stall is sorted after the clock tree by endpoint class, with
       propagated clocks (``make path-families``). The remedies were weighed
       against those tables: capture gates without the stall fail the bank's
       cycle equivalence (F6); the build with the rebuffering chains gone
       passes every stall endpoint at global route and after routing, so the
       gates stay where they are and no separate trunk was built.
     - ``stall.tcl`` tables after the tree and at global route; sign-off
       ``slack`` of ``vtx_160``
   * - F2
     - A spare reach of 200 um, a tenth of 7.128 ns, costs about 0.67 ns with
       a ``nand2_1`` fix at its edge, more than a tenth of 6.237 ns.
     - medium
     - Reach 180 um (150 um at placement), derived in the specification
       (Spare cells, Reach).
     - ``make spare-check`` on the closing build
   * - F3
     - ``vtx_shift.sdc`` set ``set_max_delay 7.128`` on the crossings and on
       ``rst_n`` as numbers, which the grade's limit of 6.237 ns fails.
     - low
     - Both SDC files read the core period and the port budgets as the
       mode's variables, set by each configuration.
     - sign-off ``sdc`` of ``vtx`` and ``vtx_160``
   * - F4
     - The outline was computed again from the synthesized area, so a larger
       netlist gave another row count and failed the outline check although
       the outline is kept.
     - low
     - The floorplan takes ``flow/outline.mk`` as it stands.
       ``make outline-check`` holds the build's die and core rows to it and
       reports the synthesized area and the starting utilization.
     - ``make outline-check`` and ``outline-check-bad``
   * - F5
     - With the test inputs free the flow timed ``test_mode`` through the
       reset bypass to recovery checks that sign-off never times.
     - low
     - The flow's branch with free test inputs cuts setup from ``test_mode``,
       and from ``scan_en`` too, which reached the ``hclk`` registers' scan
       enables 26 ps after a ``clk`` edge in the flow's view. Both are
       static in every mode that sign-off times. Hold is kept.
     - the flow's repair logs after the tree, before and after (run record
       25); sign-off never reads this branch of the SDC
   * - F6
     - The plan said that a capture gate need not take the stall, since the
       SRAM holds its data out while ``MEN`` is low. A read in the cycle
       before a stall changes data out during the stall, while A2 still
       holds the earlier word, so a capture flop loaded in the stall takes
       the later word.
     - high
     - The capture gates keep the stall.
     - ``make equiv-capture-gate``: ``read_data_0`` differs in cycle 3
   * - F7
     - ``make equiv`` passed a bank whose SRAM was clocked from ``scan_en``: any input was taken as a clock, the one-clock rule was checked before the macros, and the macro clock pins were compared only as "clock on and MEN high".
     - medium
     - The one-clock rule covers registers, gates and macro clock pins alike, and a unit with a second clock ends in ERROR.
     - ``make equiv-bad``, second case
   * - F8
     - The latch gate model accepted a unit with two clocks and tied them to the same steps, so a crossing moved to the other clock passed.
     - low
     - The latch model refuses more than one clock as well.
     - code read; no two-clock unit is listed
   * - F9
     - ``vtx.sv``, the merge units, ``vtx_regs`` and the synchronizers were in no unit, so a change there (the stall copy at the east pin, say) would pass ``make equiv`` untouched.
     - medium
     - ``vtx_merge`` joins the units, and ``make equiv`` first fails when any file of ``rtl/`` differs from the reference commit and no checked unit elaborates it.
     - ``make equiv-bad``, third case (a change to ``vtx.sv``)
   * - F10
     - The framework notes said that capture gates without the stall could not be seen at the top. A read at one edge and a stall in the next cycle change what A2 and the scan consume after the stall.
     - low
     - Corrected. The stall stays in the capture gates (F6).
     - ``+test=stalls`` from random start seed 1 fails on such a copy
   * - F11
     - A register with an initial value was taken as reset at power-up, which silicon does not give.
     - low
     - The model refuses such a register. The RTL has none.
     - code read
   * - F12
     - The spare check measures a register's distance to the centre of its nearest cluster, where a fix uses one of the cluster's cells, about 20 um from the centre, and the reach of 180 um leaves 14 ps.
     - low
     - Kept. The closing build's worst register is 139.4 um from a centre, so every spare cell of its cluster is within about 160 um.
     - ``make spare-check``: ``spare_reach_um`` 139.4
   * - F13
     - The hand-off's boundary constraints were written at the build's grade alone, with no grade in their names, so a chip closing at 140.28 MHz would get 6.237 ns and the 160.32 MHz budgets.
     - medium
     - ``make handoff`` also writes ``vtx_func_140`` and ``vtx_shift_140`` at each corner. The Liberty views serve both grades.
     - ``make handoff``
   * - F14
     - ``make early`` ran the 140.28 MHz configuration alone, so the grade that the flow builds was judged early only in a whole sign-off.
     - low
     - ``make early-160`` joins CI.
     - CI
   * - F15
     - ``flow/grade.mk`` set its values with ``?=``, so a value left in the shell would build another grade with no trace.
     - low
     - The values are set with ``:=``. The hand-off gives the other grade on make's command line.
     - code read
   * - F16
     - With the flow's setup cut and sign-off's case analysis, a change of ``scan_en`` or ``test_mode`` is timed nowhere, where the flow once bounded the ``scan_en`` tree at 30% of the period.
     - low
     - Open in sign-off. Both inputs are static in every mode that sign-off times, and the tester's switch between shift and capture is slower than the 40 ns shift cycle. The flow bounds ``scan_en`` at half of the shift period (H9), and ``make scan-enable`` times its edge on each routed database; ``test_mode`` keeps the flow's setup cut.
     - ``make scan-enable``; ``test_mode`` not covered

Release 3.0 portrait derivative
-------------------------------

The plan of the portrait derivative was reviewed before design work (H1 to
H3, in the plan's review). We give each finding here with the run that
covers it in release 3.0. Runs named below are those of run record 26.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Timed as an input in ``shift``, ``scan_en`` would make its paths to
       the 139 ``hclk`` scan flops and the ``hclk`` gates a crossing bounded
       by one core period against the tester's 12 ns of input delay, below
       -4.9 ns on about 141 endpoints in both layouts.
     - high
     - ``scan_en`` keeps its case analysis in ``shift``, with its reason in
       ``constraints/vtx_shift.sdc``, and F16 stays open in sign-off. The
       project's scan-enable check times the edge from the pin to every flop
       and gate scan-enable pin at slow with the routed parasitics, within
       70% of the 40 ns shift period. ``test_mode`` is static for a whole
       test session, as both SDC files say beside its case analysis.
     - ``make scan-enable`` on each routed database; ``make
       scan-enable-bad`` fails at a 0.5 ns bound (release 2.0: worst arrival
       22.827 ns, margin -22.327 ns against 0.5 ns)
   * - H2
     - The plan's core (465.40 rows) did not fit the row grid, and an
       outline check written from its table would fail.
     - low
     - The core is 2,819 sites by 465 rows. The floorplan also snaps the
       core's lower edge to the row grid, which moved a core given from
       y = 10.08 um to 11.34 um with 464 rows, so the outline starts the
       core at 11.34 um.
     - ``make portrait-outline-check`` (``CORE_AREA`` and ``DIE_AREA`` pass);
       the floorplan check's starting utilization, 52.98%
   * - H3
     - The kernel's requests to the four channels are not equal in length.
     - low
     - The plan gives about 230 um to banks 1 and 2 and about 600 um to
       banks 0 and 3. The request registers sit with the kernel at the
       gap's mouth, and each request has a full cycle to its channel.
     - kernel request family at placement and global route, above +2.9 ns
       in every run

The derivative as built at run 5 (routed, through the ECO, final database)
was then read by a reviewer who had no part in it. Its findings follow as H4
onward, with what was done. Run 9 carries the fixes below, and release
3.0's closing build repeated it byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H4
     - The clock check failed on run 5's final database: spread 0.682 ns and
       skew 0.654 ns against 0.6 ns. Before the ECO the spread was 0.551 ns.
       The ECO's copy of a leaf buffer stood beside its sinks in bank 3's
       channel and took its input from a buffer in the track gap, across two
       SRAMs, which made bank 3's capture flops 0.17 ns later.
     - high
     - The copy stands beside the driver that it copies (``flow/eco_clock.tcl``).
     - ``make portrait-checks`` (``clock-check``) in release 3.0's closing
       build: spread 0.425 ns, skew 0.449 ns
   * - H5
     - The tree does not follow the plan's trunk with taps into the channels.
       It has one tap in the track gap, level-5 buffers in the gap, ten clock
       nets inside the column that span one to three SRAMs, and two clock and
       51 signal nets routed west of the core edge.
     - medium
     - Open. Taps at each channel's mouth, with the sinks of a channel moved
       to its tap, were not built in this release's time. The spread is held
       by H4's fix and the clock check.
     - ``make clock-check`` on each build; not covered as a plan item
   * - H6
     - Setup failed on run 5 at slow by 0.248 ns into the register file's
       ``saturated_pending``, from ``res_ready`` out to the banks and back,
       with a capture clock 0.42 ns before the mean.
     - medium
     - Each bank's registers and gates sit in the east 400 um of its channel
       (run 7: +0.268 ns on that endpoint at global route).
     - run 7 global route; sign-off ``slack`` of ``vtx_portrait`` in release
       3.0's closing build, +0.240 ns at slow
   * - H7
     - The scan pins were not under their chains: scaled from the landscape,
       six pairs lay west of their chains' strips.
     - medium
     - Each pair stands at the middle of its chain's strip, the others at
       their landscape distances (``scripts/pin_table.py --layout
       portrait``), before any abstract of the derivative was committed.
     - the floorplan check's ``scan_pins_under_chains``
   * - H8
     - The IR drop is judged with feed points at the crossings of a
       TopMetal2 strap plan that the second chip has not been shown to have.
     - medium
     - Open. The integration notes state the strap plan that the feed points
       assume, and ``make check-generated`` holds the file to its generator.
       The second chip's plan must be confirmed.
     - ``make check-generated``
   * - H9
     - The ``scan_en`` tree is a chain of 64 ``sg13g2_buf_1`` stages: worst
       arrival 26.023 ns against the 28 ns bound on run 5 (landscape
       22.827 ns). Timing-driven placement buffers the net for fanout along
       its Steiner tree, and nothing in the flow bounded its delay: after
       release 3.0 the chain reached 70 stages, and 28.141 ns (landscape)
       and 28.031 ns (derivative).
     - medium
     - Fixed after release 3.0. ``flow/scan_enable_tree.tcl`` takes the
       net's buffers away after global placement and builds the tree again
       by location, at most 8 loads a buffer, 5 levels for 6,449 loads, and
       the flow's constraints bound ``scan_en`` at 20 ns (half of the shift
       period) for every later repair. Closing build of a3bf9f7: 3.512 ns
       (landscape) and 3.829 ns (derivative).
     - ``make scan-enable`` on each routed database
   * - H10
     - Reproducibility: flow edits were uncommitted while run 5 was made,
       ``make path-families`` timed the derivative at 6.237 ns unless the
       grade was given by hand, and ``signoff-portrait`` did not depend on the
       derivative's final database.
     - medium
     - Every run of record 26 names its commit; ``make
       portrait-path-families`` times at 140.28 MHz; the dependency is in.
     - code read
   * - H11
     - CI did not run the derivative's floorplan check, though it builds the
       placement.
     - low
     - ``portrait-floorplan-check`` is a CI step.
     - CI
   * - H12
     - The floorplan check's portrait layout does not check the result port
       at the middle of the east edge, the scan pins under their chains, or
       the gap free of cells (42 cells there on run 5, five of them clock
       buffers).
     - low
     - The scan pins are checked (H7). The other two are open.
     - not covered
   * - H13
     - The specification put the trunk's turn 15 um east of the keep-out (it
       is 10 um), and the anchor's log lists groups that the derivative does
       not deal.
     - low
     - The specification is corrected. The log line is unchanged.
     - code read

The derivative as built at run 9, the build that the closing build repeats,
was read again by a reviewer who had no part in it, from its databases and
views. Its findings follow as H14 onward.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H14
     - With the track gap kept free of cells, 21 of the 22 track inputs
       other than ``trk_valid`` run 658 to 832 um from the west pin to
       their first cell at the gap's east end, and carry antenna diodes.
       Their pin capacitance in the slow view is up to 0.2125 pF
       (``trk_weight``) against at most 0.0193 pF in the landscape's,
       ``trk_valid``'s setup time is 1.132 ns (landscape 0.396 ns) and
       ``trk_ready``'s clock to output 3.119 ns (2.752 ns). ``rst_n``
       (0.0322 pF) and ``scan_en`` (0.0790 pF) grew too.
     - medium
     - Open. Sign-off times the port with the specification's driving cell
       and passes, and the second chip's section of the integration notes
       gives the derivative's own port figures. A trial with the port
       buffers fixed beside their pins (``runs/trials/port_buffers.sh``,
       run record 26) brought the loads to 0.0118 pF at most, and its
       sign-off setup margin to +0.163 ns from +0.240 ns. It is not
       released.
     - sign-off ``slack`` of ``vtx_portrait``; the port figures of the
       views; no check of a pin's load
   * - H15
     - 128 nets of the final database (122 signal, 6 clock) have pins in two
       or more bands of the column and none in the strip, 121 of them at
       placement. 94 are driven by repair buffers, which are added after the
       move to the strip's west edge, and 31 scan-unit flops sit in bank 1's
       channel.
     - low
     - Open. The specification says the move runs once after the second
       placement. Routing closed without violations over the SRAMs.
     - not covered
   * - H16
     - The integration notes said the derivative's views arrive with its
       first signed-off build, while ``views/portrait/`` already held the
       development build's views, and gave none of the derivative's own port
       figures.
     - low
     - The views are those of the closing build, which equal run 9's, and
       the section gives their setup, hold, clock to output and pin loads.
     - ``signoff`` rebuilt views of ``vtx_portrait``
   * - H17
     - The pin table said each chain's scan pins are under its chain.
       Chain 7 (139 ``hclk`` flops at the north end) keeps its pair at its
       landscape distance on the south edge, about 1,810 um from its first
       flop.
     - low
     - The table says so. The floorplan check holds chains 0 to 6.
     - the floorplan check's ``scan_pins_under_chains``
   * - H18
     - The clock trunk's last buffer stands at (862, 784) um, 134 um east
       and 88 um south of the place that ``flow/clock_trunk.tcl`` gives it
       in the track gap's mouth, and the tree's root buffer at (872, 913).
     - low
     - Open. The clock check's insertion, spread and skew pass, and the
       specification describes the planned place. The trunk buffers are not
       fixed and no check measures their places.
     - ``make clock-check``; the trunk's places not covered
   * - H19
     - The peak list spans y = 340 to 1,641 um, each of its 32 slot gates
       driving 70 flops up to 827 um away, and the merge unit's centroid is
       in the strip's southeast (1,268.6, 515.8) um, not in its middle.
     - low
     - Open. Timing and the clock check pass. The cost is clock wire and
       power. A region for the peak list and merge was not tried.
     - not covered
   * - H20
     - The run record called the floorplan check's open items H11 where this
       table has H12, and the development build's folder mixed stages of
       runs 8 and 9 after a rename.
     - low
     - The references are corrected. The release's figures come from the
       closing build in a clean checkout.
     - code read
   * - H21
     - After release 3.0, the derivative's clock insertion spread read
       0.602 ns against 0.60 ns on the closing build of a3bf9f7 (0.600 ns
       before the ECO). Every sink has 12 levels, but the registers behind
       ``u_merge``'s two-register clock gates, whose leaves drive a few fF,
       arrived at 1.788 ns, and those below ``u_scan``'s hill gate, 430 um
       from its tree driver, at up to 2.390 ns.
     - medium
     - Fixed after release 3.0. In each ECO round a leaf whose sinks all
       arrive more than 0.50 ns before ``clk``'s latest sink takes
       ``sg13g2_dlygate4sd1_1`` at the same depth where its load is at most
       13 fF (``flow/eco_clock.tcl``, specification, Clock tree). Smaller or
       larger buffers on either end left the spread at 0.579 to 0.684 ns in
       the timer (run record 29). Closing build of 8e47b03: 9 leaves
       swapped, spread 0.527 ns, pair skew 0.501 ns; the landscape
       (0.435 ns) is untouched.
     - ``make clock-check`` on each final database

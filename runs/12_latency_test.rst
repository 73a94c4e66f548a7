Exact result edges in the edges run
===================================

Two mutants of ``first_row`` in ``vtx_scan`` (20 and 26 of the draw)
survived the bench of the mutants and coverage record. Each clears
``first_row`` when an event's first row waits for list room, so the scan
feeds a gap row after the configuration token and reads the first row one
cycle late. The result is unchanged, and the bench held latency only to the
bound of 252 cycles.

An exact check on the directed events then in the ``edges`` run would not
have caught them either. In "dense then plateau" the first row waits one
cycle, but the later rows wait for room as well, and those waits absorb the
late first read. The mutant delays the first read only when the wait is
exactly one cycle. With a longer wait the gap row takes a cycle in which
the read waits anyway.

Changes
-------

- The latency section of the specification (Emerson-VTX block
  specification, Budgets, Event latency) now gives the exact edge of each
  step, the slot credit by which the scan waits for room, and the rule that
  an entry arriving at a pass that holds another waits one cycle.
- The bench replays those rules cycle by cycle over every event of the
  ``edges`` run, from the edges at which the last tracks transferred, with
  the density and peaks of its own model and ``PEAK_DEPTH`` = 32. Every
  result must transfer at the replayed edge. The replay fails when the run
  has a stall, when an event waits for its buffer, or when no row waits for
  room.
- Two directed events were added to the ``edges`` run. "long then narrow"
  fills the list with 29 peaks at the end of a long scan, and the first row
  of "narrow then weak rows" then waits exactly one cycle for room.

The first replay took the pass delay from the model's pending peaks alone.
On pairs in which a configuration entry reached a pass that still held the
previous end entry, it was 4 cycles early, one for each pass. The pass rule
in the specification now covers any held entry. During development the
replay was compared with the RTL on all 23 results of the ``edges`` run and
on 1,232 two-event pairs from a sweep of cluster sizes and row counts (not
committed), 870 of them with rows that wait for room. No result differed.

Runs
----

.. code-block:: text

   signoff run signoff/vtx.toml --only lock,design,bench --out build/signoff/h1-function -j 4
   PASS  bench        12 of 12 items passed, 43 s
   replay: 23 of 23 results at the edge that the scan and list rules give, 22 cycles of waiting for list room

   signoff run signoff/vtx.toml --only mutants --out build/signoff/h1-mutants -j 4
   PASS  mutants      2 of 2 items passed, 185 s
   all      29 of 30 caught
   control  18 of 20 caught (1 set aside)

   signoff run signoff/vtx.toml --only coverage --out build/signoff/h1-coverage -j 4
   lines 100 % (776 of 776), branches 99.556 % (224 of 225)

The mutants were also run on a copy of the checkout with the committed
bench, for the figures before. Coverage was not run again on it, and its
figures are those of the mutants and coverage record.

.. list-table::
   :header-rows: 1

   * - figure
     - committed bench
     - this bench
   * - mutants, all
     - 27 of 30
     - 29 of 30
   * - mutants, control logic
     - 18 of 20
     - 18 of 20
   * - survivors
     - 3, 20, 26, 91, 100
     - 3, 91, 100
   * - lines, branches
     - 100 %, 99.556 %
     - 100 %, 99.556 %
   * - ``edges`` results held to their edge
     - none
     - 23 of 23

Mutants 20 and 26 now fail the ``edges`` run, each with this line:

.. code-block:: text

   ERROR at 32970000 ps, cycle 4625: event 22 (built narrow then weak rows): result 140 cycles after its last track, the scan and list rules give 139

We also saw the check fire on the unchanged RTL once, with the last step of
the replay set one cycle too long in a copy of the bench that was not kept:

.. code-block:: text

   ERROR at 32958000 ps, cycle 4624: event 0 (edges line 1): result 31 cycles after its last track, the scan and list rules give 32

Mutant 3 (bit 8 of kernel increment 6 stuck at 0) survived both runs
here. The largest tap of increment 6 is 40, so the increment is at most
``(40 * 63 + 8) >> 4 = 158`` and bit 8 is always zero. The whole sign-off
run of the anchored layout record proved it equivalent and drew another in
its place. In the two runs above its proof left an empty log, so the command did
not decide it, and it counts as a survivor.

Mutant 91 is equivalent at the ports
------------------------------------

Mutant 91 makes the output unit treat every valid entry as a peak, whatever
its kind. No port can tell:

- A configuration entry behaves as before, because in both registers that
  the peak test enables (the count and the leader) the configuration branch
  comes first.
- An end entry now also enables those two registers, which can load a count
  and a leader that include it. The result register loads at that same edge
  from the values before it, so the event's result is unchanged, and
  ``res_valid`` depends only on the end entry and ``res_ready``.
- The next entry to reach the output unit after an end entry is the next
  event's configuration entry, because the scan writes each event's
  configuration entry before its rows and its end entry after them, and the
  list and passes keep their order (Emerson-VTX block specification, Micro-architecture, Scan,
  Peak list, and Merge passes and output). It clears the count and the lead
  weight before any later peak or end entry. A leftover lead position is
  read only when the count is not zero, and then a peak after the
  configuration entry has led and loaded its own position.
- After ``rst_n`` the first entry at the output unit is again a
  configuration entry, and stall cycles freeze both designs alike.

In this RTL the mutant changes no register value at all. The end entry
leaves the scan with every field zero and is never marked split, so its
vertex weight of 0 is above no threshold, and the count and leader load
their own values. The command's proof does not decide it in its time, so it
stays a survivor in the figures.

Mutant 100 is equivalent at the ports
-------------------------------------

Mutant 100 holds ``r3_valid`` at 1 in the enable of ``hill_gate`` in
``vtx_scan``, so the hill stage is clocked in every running cycle and not
only when the compare stage holds a token. The gate clocks two groups of
registers:

- the hill state ``hill_rising``, ``hill_falling`` and ``hill_kept``, which
  ``rst_n`` clears;
- the stage registers ``r4_bin``, ``r4_previous``, ``r4_sum``,
  ``r4_slot_close``, ``r4_slot_odd``, ``r4_slot_kept``,
  ``r4_slot_carried``, ``r4_slot_index``, ``r4_above_count``,
  ``r4_has_rise``, ``r4_last_index``, ``r4_final``, ``r4_config``,
  ``r4_buffer`` and ``r4_row``, which have no reset.

No port can tell the extra loads apart:

- The compare stage registers (``r3_*``) load only at the running edges
  that set ``r3_valid``. While ``r3_valid`` is 0 they still hold the last
  token, and the hill stage took that token at the first running edge after
  it arrived.
- The hill state after a token depends only on the state before it and on
  the token. The last rise or fall of the row sets ``hill_rising`` and
  ``hill_falling``, the last rise sets ``hill_kept``, a row without one
  keeps the old values, and a configuration token clears all three. Taking
  the same token twice gives the same state, so in running operation every
  extra load writes the value that the hill state already holds.
- After ``rst_n`` the hill state is zero, but the compare stage keeps a
  token from before the reset (random contents at power-up), and the mutant
  can load a state other than zero from it. The first token after ``rst_n``
  is a configuration token without a final flag, since the scan can only
  start an event (Emerson-VTX block specification, Micro-architecture,
  Scan). Its bins and the carried previous bin are zero, so it closes no
  hill, nothing that it passes on reads the hill state, and it clears the
  hill state in both designs.
- The stage registers are read only by the select stage, whose registers
  load when ``r4_valid`` is 1 in a running cycle. ``r4_valid`` is set at an
  edge at which ``r3_valid`` was 1, and at that edge the hill stage loaded
  the same values in both designs, by the two points above. Only stalled
  edges, at which no gate opens, lie between the two. Every extra load is
  replaced before the select stage reads it.
- A stall closes the gate in both designs, and ``scan_en`` opens it in both.
  The designs differ only when functional clocks follow a shift without
  ``rst_n``, and then every register holds shifted data in either design.
  The interface holds ``scan_en`` at 0 in functional mode.

We checked this in simulation on a scratch copy of the RTL, which was not
committed. A shadow of the mutant's hill state was compared with the real
one at every token that the hill stage takes, over the eight bench runs
from eight starts with random register contents. Of 439,959 extra loads,
68 changed the shadow state, each one at the first edge after a reset.
The configuration token that followed met a different state 52 times and
cleared it each time. No other of the 132,639 tokens met a different
state. The command's proofs do not decide the mutant in their time, so it
stays a survivor in the figures.

Mutant 5 is not equivalent
--------------------------

Mutant 5 holds bit 2 of slot 0's data in ``vtx_peak_list`` at 1. The
sign-off runs of release 1.2 (its closing and release runs) and of release
1.3 drew it, and it survived the committed bench in each, as their mutant
tables show; run record 21 did not list it. Bit 2 of a list entry is bit 2 of its width field
(bits 7 to 0). This argument is read from the RTL; no run was made for it.

- In a peak entry the width is read once, by each merge pass, which marks a
  peak split when its width is above ``SPLIT_WIDTH`` and it is neither joined
  nor split (Emerson-VTX block specification, Micro-architecture, Merge and
  split). A peak of width 8 that passes through slot 0, with ``SPLIT_WIDTH``
  at 8 to 11, leaves the list as width 12 in the mutant and is marked split:
  the output counts it as two vertices of half its weight, so ``res_count``
  can change, and so can ``res_weight`` when the split peak leads.
- In a configuration entry the width field carries ``SPLIT_WIDTH`` to the
  passes. One that passes through slot 0 with bit 2 clear raises the split
  width by 4 for its whole event, and fewer peaks are split.

So the mutant is visible at the ports. With ``PEAK_DEPTH`` = 32, one entry in
32 passes through slot 0, and the bench's events did not give a peak whose
width lies within 4 below the split width there, or a configuration entry
there with bit 2 of ``SPLIT_WIDTH`` clear and a peak whose split it decides.
While the bench was locked no test was added, and the mutant stayed a
survivor.

Once the bench was open again, two directed events were put at the head of
the ``edges`` case, which the ``edges`` run plays first after power-up, so
the list fills from slot 0. The generator checks each event against the
model, with the field read as the mutant reads it, and checks that the
entry lands in slot 0 at a depth of 32:

- The first event has ``SPLIT_WIDTH`` = 8, and one hill 10 bins wide
  (15 class 3 tracks over five bins). The configuration entry sits in
  slot 0. The peak is split and counts 2 vertices, and with a split width
  of 12 it would count 1.
- The second event has the default registers, 28 narrow peaks and then the
  same 10-bin hill. Its configuration entry is entry 3, so the wide peak is
  entry 32 and sits in slot 0. It is not split and the count is 29, and with
  a width of 14 it would be split and count 30.

On a scratch copy of the RTL with the bit held at 1 (not committed), the
``edges`` run failed on both events, and with the cases of release 1.3 it
passed:

.. code-block:: text

   ERROR at 1939000 ps, cycle 272: event 0 (edges line 1, 15 tracks): result count 1, z0 -38, weight 15132, expected 2, -38, 7566
   ERROR at 3635000 ps, cycle 510: event 1 (edges line 2, 43 tracks): result count 30, z0 -438, weight 7566, expected 29, -438, 15132

In ``signoff run signoff/vtx.toml --only mutants --out build/signoff/mutants
-j 4`` on the new bench, the ``edges`` run catches mutant 5, and the command
draws the same mutants as before. The same command on a clean checkout of
commit 92b71a7, whose RTL, bench and cases are those of release 1.3, left it
a survivor:

.. code-block:: text

   5,all,caught,test=edges,"rtl/vtx_peak_list.sv:103: u_peak_list.g_slot[0].data[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 70)"
   all      30 of 30 caught (1 others proved equivalent)
   control  18 of 20 caught (0 others proved equivalent, 1 set aside)

The run record "Bench power-up and slot 0 of the peak list" gives the
figures. Mutants 91 and 100 still survive, with the arguments above.

Not checked
-----------

- Only the ``edges`` run is held to exact edges. The other runs keep the
  bound of 252 cycles, and the replay covers no stall and no wait for a
  buffer.
- The replay holds at ``PEAK_DEPTH`` = 32 only. At another depth the room
  waits change.
- The step depths come from the pipeline of the RTL as the specification
  lists it. The replay checks that the RTL keeps to them and to the room and
  pass rules, not that those depths are the only right ones.
- Mutant 100, the hill-stage clock-gate enable stuck on, still survives.
- The gate-level runs of the bench were not repeated.

Emerson-VTX block specification
===============================

Emerson-VTX estimates the number of pileup vertices in each bunch crossing
from the tracks that one correlator chip sees. It spreads each track over a
1,024-bin z density with a Gaussian kernel, finds and cleans the peaks of that
density, and returns the vertex count with the position and weight of the
leading vertex. It is one flat hard macro (top module ``vtx``) in IHP SG13G2.

The core clock ``clk`` runs at 140.28 MHz (7.128 ns). The trigger back end
sends one event every 72 bunch crossings, which is 252 core cycles, and the
block must return each result at most 252 cycles after the event's last track
while ``res_ready`` stays high. From release 2.0 the same layout is also
signed off at 160.32 MHz (6.237 ns) for a chip whose core clock runs at four
times the bunch rate (see `Speed grades`_). Thresholds and limits are programmed over a
32-bit AHB-Lite slave on ``hclk`` (80 MHz, asynchronous to ``clk``).

Ports, registers and the outcome of every conflict are given in
:doc:`interface`. This document defines the function bit-exactly, the
micro-architecture, and the budgets that the implementation is held to.

Function
--------

Tracks and events
~~~~~~~~~~~~~~~~~

A track is one transfer on the track port. Its fields are:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``trk_z0``
     - 12
     - z0, two's complement, 0.0732 mm a step (plus or minus 150 mm)
   * - ``trk_weight``
     - 6
     - track weight, 0 to 63
   * - ``trk_class``
     - 2
     - resolution class, 0 (best) to 3
   * - ``trk_last``
     - 1
     - last track of its event

An event is a run of tracks ended by one with ``trk_last`` set, so every event
has at least one track. Every event gives exactly one result, and results
leave in event order.

Kernel
~~~~~~

We take ``u = trk_z0`` with its sign bit inverted, so that ``u`` runs from 0
to 4095. The bin is ``b = u[11:2]`` (0 to 1023, 0.29 mm wide) and the sub-bin
offset is ``o = u[1:0]``.

A track adds seven increments to bins ``b-3`` to ``b+3``. Increment ``k``
(0 to 6, for bin ``b+k-3``) is::

    inc[k] = (tap(class, o, k) * weight + 8) >> 4

which is the 14-bit product rounded half up to 10 bits. The largest
increment is 984. Increments for bins outside 0 to 1023 are dropped.

The taps are the share of a Gaussian that falls in each bin, scaled by 512
and rounded half up. The track sits at ``(o + 0.5) / 4`` of the way across
bin ``b``. The widths are 0.75, 1.0, 1.35 and 1.6 bins for classes 0 to 3.
The table below and the RTL package ``vtx_taps_pkg`` are both written by
``model/gen_taps.py``.

.. include:: tap_table.rst

Density
~~~~~~~

Each event has its own density ``h[0..1023]``, 16 bits a bin, which starts
at zero. Each increment is added with saturation at 65,535. When the true sum of any add
of an event exceeds 65,535, the status flag ``SATURATED`` is set (see :doc:`interface`).

Peak finding
~~~~~~~~~~~~

The scan walks the density from bin 0 to bin 1023. Bins outside that range
read as zero, so ``h[-1] = h[1024] = 0``. The first difference at bin ``i``
is ``h[i] - h[i-1]``: a rise when positive, a fall when negative, flat when
zero.

- **Maximum.** A maximum is a rise, then any run of flat steps, then a fall.
  It is reported once, at the first bin of the run (the bin of the rise). Two
  equal neighbours and a run clamped at 65,535 therefore give exactly one
  maximum, at their lowest bin.
- **Kept peak.** A maximum is kept when its height is above the peak
  threshold (``h[p] > PEAK_THRESHOLD``). Other maxima are dropped and leave no
  trace in the rules below.
- **Hill.** A valley point is the last bin before a rise that follows a fall.
  The bins from one valley point (exclusive) to the next (inclusive) form a
  hill, and each hill holds exactly one maximum. The last hill of the event
  ends at bin 1023.
- **Width.** The width of a kept peak is the number of bins of its hill whose
  height is above the peak threshold, saturated at 255. Those bins are
  contiguous, because heights on a hill never fall and then rise again.
- **Weight.** The three-bin weight is ``h[p-1] + h[p] + h[p+1]``, 18 bits.
- **Valley.** The valley of a kept peak is the lowest height over the bins
  strictly between the previous kept peak and this one. For the first kept
  peak it is taken over bins ``-1`` to ``p-1`` and is therefore zero. A
  dropped maximum does not restart this minimum.

Each kept peak becomes an entry {position ``p``, height, weight, valley,
width}. Entries are produced in increasing position. An event keeps its first
``PEAK_DEPTH`` entries. Further entries are dropped and set the status flag
``OVERFLOW``.

Merge and split
~~~~~~~~~~~~~~~

Four identical passes run in series on the entry list. Each pass holds at most
one pending entry ``P`` and takes the next entry ``Q``:

- ``P`` and ``Q`` are joined when neither is marked split,
  ``Q.position - P.position < MERGE_DISTANCE``, and
  ``2 * Q.valley > min(P.height, Q.height)``. ``Q.valley`` is the lowest bin
  between the last peak inside ``P`` and ``Q``, so this is the valley test.
- The joined entry takes the position and height of the higher of the two
  (``P`` on a tie, which is the lower z), the valley of ``P``, the weight
  ``P.weight + Q.weight`` saturated at 262,143, and is marked joined. The
  joined entry leaves the pass at once, and the entry after ``Q`` becomes the
  new pending entry. A pass therefore joins disjoint pairs, and a chain of
  close peaks needs one pass for each halving.
- Otherwise ``P`` is emitted and ``Q`` becomes pending. At the end of the
  event the pending entry is emitted.
- When a pass emits an entry that is neither joined nor split and whose width
  is above ``SPLIT_WIDTH``, it marks the entry split. A split entry is never
  joined in a later pass, and a joined entry is never split.

Output
~~~~~~

An unsplit entry is one vertex of its weight. A split entry is two vertices,
each of weight ``weight >> 1``, both at its position. The count is the number
of vertices whose weight is above ``VERTEX_THRESHOLD``, saturated at 63.

The leading vertex is the heaviest vertex, the lowest position on a tie.
``res_z0`` is the centre of its bin in z0 units,
``{~p[9], p[8:0], 2'b10}``, and ``res_weight`` is its weight. When the count is
zero, all three result fields are zero, and from release 1.5 the status flag
``EMPTY`` is set (Emerson-VTX interface, Registers).

Configuration
~~~~~~~~~~~~~

``PEAK_THRESHOLD``, ``MERGE_DISTANCE``, ``SPLIT_WIDTH`` and
``VERTEX_THRESHOLD`` are taken as one set when the scan of an event starts,
and that set applies to the whole of the event, whatever is written later.
Register writes reach the core within a few cycles of each clock (see
`Crossings`_), so a write lands in the next event whose scan starts after it.

Micro-architecture
------------------

Data flows west to east. Every unit is a register pipeline of ``clk``; only
``vtx_regs`` also runs on ``hclk``.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - input
     - ``vtx_input``
     - two-entry skid buffer, registered ``trk_ready``, never frozen
   * - kernel
     - ``vtx_kernel``
     - bin and offset, taps, products, one request per bank, buffer choice
   * - banks
     - ``vtx_bank`` (four)
     - two SRAMs each (one per event buffer), read-add-write pipeline with
       forwarding, scan and clear access to the idle buffer
   * - scan
     - ``vtx_scan``
     - buffer states, touched-row masks, clear sweep, row reads, peak finding
   * - peak list
     - ``vtx_peak_list``
     - circular list of ``PEAK_DEPTH`` entries, up to four writes and one read
       a cycle
   * - merge
     - ``vtx_merge``
     - four pass stages in series
   * - output
     - ``vtx_output``
     - vertex count, leading vertex, result register, zero-count toggle
   * - registers
     - ``vtx_regs``
     - AHB-Lite slave, configuration and status crossings

Wrappers hold every cell that is not plain logic: ``vtx_sram`` (the SRAM and
its ties), ``vtx_clock_gate`` (``sg13g2_slgcp_1``), ``vtx_sync`` (two-flop
synchronizer) and ``vtx_reset_sync``.

Banks
~~~~~

Bin pair ``q = bin >> 1`` is held in bank ``q mod 4`` at word ``q >> 2``,
with the even bin in bits 15:0. The seven bins of a track always span four
consecutive pairs, so each bank receives at most one request a track, and the
banks never conflict. A request carries {buffer, word, low increment, high
increment}. Row ``r`` (word ``r`` of all four banks) holds bins ``8r`` to
``8r+7``. Word address bit 7 is tied low, so the upper 128 words of each SRAM
are spare.

Port A of each SRAM only reads and port B only writes. A fill request moves
through four stages:

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - A0
     - request register, drives ``A_ADDR``, ``A_MEN`` and ``A_REN``
   * - A1
     - SRAM read; data out about 5.3 ns after the edge
   * - A2
     - data captured by flops at the SRAM pins; forwarding mux and saturating
       add of both bins
   * - A3
     - sum register, drives ``B_ADDR``, ``B_DIN``, ``B_MEN`` and ``B_WEN``

A request that follows an earlier request to the same word by one, two or
three cycles reads the word before that write lands (or, at three, at the
same edge). Each bank therefore keeps the word and sum of A3 and of the two
cycles after it (A4, A5), compares word and buffer with the request in A2,
and adds to the youngest match instead of the SRAM data. A read that meets a
write to the same word at the same edge is suppressed, because the macro does
not define that case. The loop from A3 through the forwarding mux and the
adder back to A3 closes in one cycle and is the bank's critical path.

Event buffers
~~~~~~~~~~~~~

There are two event buffers, each of four SRAMs (one in each bank). Events
use them alternately. Each buffer is in one of four states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - free
     - all words zero
     - the kernel takes the first track of an event into it
   * - filling
     - tracks of an event are being added
     - the last track's writes have landed
   * - full
     - waiting for the scan
     - the scan starts on it
   * - scanning
     - being read and cleared row by row
     - its last touched row is cleared

Each buffer has a 128-bit mask of the rows that its event touched. A row is
touched when a request for any of its words is issued. Every track issues its
requests, whatever its weight (a weight-0 track, whose increments are all
zero, still issues them). When the first track of an event finds its buffer
not free, it waits in K1 and enters K2 three edges after the row token of the
buffer's last touched row (see `Event latency`_). Meanwhile the skid buffer
fills, and ``trk_ready`` falls until the buffer is free.

After ``rst_n`` the SRAM contents are unknown, so both buffers are cleared by
a sweep that writes zero to words 0 to 127 of all eight SRAMs through port B,
one word a cycle (128 cycles). ``trk_ready`` and ``res_valid`` stay low until
it ends.

Scan
~~~~

The scan takes full buffers in event order, one at a time. It first writes
a configuration entry into the peak list (the set of registers that applies
to the event), then reads the touched rows in increasing order, one row of
eight bins a cycle. Where touched rows are not adjacent, it feeds one row of
zeros into the peak finder in place of the gap, since further zero rows change
nothing. After the last touched row it feeds one more row of zeros, closes the
last hill, and writes an end entry. A buffer with 128 touched rows thus takes
129 row cycles.

Each scanned row is written with zeros through port B in the cycle after its
read, so the buffer is free again once its last touched row is cleared. The
next scan starts as soon as the previous one has read its last row.

The peak finder applies the rules of `Peak finding`_ to eight bins a cycle,
carrying the previous bin, the state of the current hill and the open entry
from row to row. An entry is written to the list when its hill closes, which
is when its width is final. One row can close at most four hills, so the
finder appends at most four entries a cycle.

Peak list
~~~~~~~~~

The list is a circular buffer of ``PEAK_DEPTH`` slots of flops. A slot holds
a peak, a configuration entry or an end entry. Up to four slots are written a
cycle, in z order, and merge pass 1 reads and frees one slot a cycle. The scan
issues a token only when the list will have a slot for every entry that the
token can still add when it writes them (see `Event latency`_), so a write
never finds the list full. The scan may therefore pause, but the list never
waits for anything but the stall.

``PEAK_DEPTH`` is a parameter of ``vtx``, 32 to 48, and is set to 32. Every
step of eight slots adds about 1,600 cells, and the placed block holds about
39,000 cells at 32, so 32 is the setting nearest 31,000 placed cells. The
excess is mostly tie cells, one for each register without a reset, because
every flop of the library has a reset pin.

Merge passes and output
~~~~~~~~~~~~~~~~~~~~~~~

The four passes are identical stages in series, each holding one pending
entry and taking one entry a cycle. The configuration entry loads a pass's
``MERGE_DISTANCE`` and ``SPLIT_WIDTH`` and then moves on; the end entry
flushes the pending entry. Each stage emits at most one entry a cycle, so no
pass waits on the next. The output unit loads ``VERTEX_THRESHOLD`` from the
configuration entry, accumulates the count and the leading vertex, and on the
end entry loads the result register and raises ``res_valid``. When that
result has a count of zero, it also inverts a toggle that the register file
turns into ``EMPTY`` (see `EMPTY path`_).

Stall
~~~~~

The stall is ``res_valid & ~res_ready``. It freezes the whole core domain in
the cycle it arrives: it is in the enable of every core clock gate except the
always-enabled ones, the peak-list slots, the input gate and the register
file's ``clk`` gate, and it holds ``MEN``, ``REN`` and
``WEN`` of all eight SRAMs low. A slot is written only while it is free, from
registers and a tail pointer that the stall freezes, so a slot written again
in every stall cycle takes the same entry and nothing reads it before the
stall ends. Leaving the stall out of the slot enables takes the 32 slot gates
off the stall path, which missed its gating checks by up to 0.48 ns after the
clock tree. An SRAM keeps its data out when it is not read, so a frozen capture
stage takes the right data after the stall. A receiver that waits for
``res_valid`` before it raises ``res_ready`` stalls the block for one cycle
for each result.

The input unit, the ``trk_ready`` flop, the synchronizers, the core side of
the register crossings and the whole ``hclk`` domain are never frozen. The
stall reaches the register file only as the scan unit's overflow flag and the
banks' saturation flags, at the D pins of two flags on an always-enabled gate, and never a gate
enable, since it arrives too late in the cycle for one. The
next ``trk_ready`` is computed from the stall in the same cycle. It falls at
the edge at which the skid buffer becomes full, so at most two tracks transfer
during one stall, whatever the stall's length, and none is lost.

Clock gating
~~~~~~~~~~~~

Every core register is clocked through exactly one ``vtx_clock_gate``, so
every sink sits below the same number of gate levels. The SRAM clock pins and
the synchronizers hang on always-enabled gates. The test enable of every gate
is ``scan_en``, which opens it in shift and capture.

A gate's enable may be low only in cycles in which every register below it
would load its own value. The gates below were narrowed for power in release
1.3, after the workload showed them open in every cycle while their
registers held.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - why they hold while it is low
   * - bank ``u_capture_gate``, one a buffer
     - 32 capture flops at the SRAM's data out
     - ``run & read_done``
     - The macro drives new data only after a read, and ``read_done`` is the
       read enable one cycle late. It sits under the bank's control gate, so
       a stall that freezes the bank keeps it until the capture is taken.
   * - input ``u_input_gate``
     - skid entries, count, ``trk_ready``
     - a push, a held entry, or ``trk_ready`` unequal to its next value
     - With no push and an empty buffer nothing is popped or written, and
       ``trk_ready`` already equals its next value. The stall is left out, so
       the input unit is never frozen (see Stall).
   * - registers ``u_hclk_gate``
     - AHB address phase, configuration and status words, handshake flags
     - ``hresetn`` low, a transfer, a configuration or status write, a
       handshake launch or landing, or a status acknowledge that differs
       from its synchronized request
     - Each register loads only under one of these terms. The write mask now
       loads only on a transfer, and is read only after one.
   * - registers ``u_clk_gate``
     - held configuration, held status, core-side handshake flags
     - ``rst_n`` low, a synchronized configuration request, an acknowledge,
       or a status launch or return
     - Each register loads only under one of these terms. The overflow and
       saturation flags, which take the stall late in the cycle, stay on an
       always-enabled gate.

The reset terms keep the register file's gates open while its domain is in
reset, so that registers with an asynchronous reset also take their reset
value at a clock edge when the reset is already low at the start of a
simulation. The four synchronizers of the crossings moved to always-enabled
gates of their own (``u_hclk_sync_gate`` and ``u_clk_sync_gate``), since a
synchronizer must sample in every cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
     - registers
   * - ``clk``
     - ``clk``, southwest corner
     - 7.128 ns
     - 0.21 / 0.05 ns
     - all but the AHB side of ``vtx_regs``
   * - ``hclk``
     - ``hclk``, north edge
     - 12.5 ns
     - 0.38 / 0.05 ns
     - AHB side of ``vtx_regs``

``rst_n`` is asserted asynchronously and released through ``vtx_reset_sync``.
``hresetn`` is released on an ``hclk`` edge by the AHB system, so
``vtx_regs`` uses it directly as its asynchronous reset, and its release is
timed like the other north inputs. A synchronizer there would lose the first
transfer after reset.

Crossings
~~~~~~~~~

Configuration goes from ``hclk`` to ``clk`` and status from ``clk`` to
``hclk``, each by a four-phase request and acknowledge handshake of levels
through ``vtx_sync``, with held data that never changes while the request is
high. The receiving side loads the held data only after it has seen the
synchronized request, so the data is stable for at least two receiving cycles.
Crossing paths carry ``set_max_delay`` of one core period.

- **Configuration.** A register write completes at once, with no wait state,
  and marks the configuration dirty. When the handshake is idle and the
  configuration is dirty, the ``hclk`` side copies all four fields into the
  held register, clears dirty and raises the request. The core loads its
  configuration from the held register, and the request then falls. A write
  during an update is thus sent by the next update, and the core always ends
  with the latest values.
- **Status.** The core collects ``OVERFLOW``, ``SATURATED`` and ``EMPTY``
  events and a flag that it has left reset, and sends them the same way, so
  the message carries three flag bits beside the reset flag (two in releases
  1.0 to 1.4). The ``hclk`` side ORs the flags into its sticky status bits,
  and the reset flag marks the configuration dirty, which is how the core
  asks for the current registers after ``rst_n``.
- After either reset, a side waits until the synchronized level from the other
  side is low before it raises its own request, so a handshake that was cut by
  a reset finishes cleanly first.
- That level does not show a request that ``rst_n`` cut while it was still in
  the ``hclk`` side's synchronizer. The acknowledge of such a message rises up
  to two ``hclk`` periods after the reset, and the core sees it two core
  cycles later, at most 40 ns after the reset at either grade. The core's
  first status launch after ``rst_n`` therefore waits 15 core cycles (at
  least 94 ns), so it sees that acknowledge and waits for its fall, and the
  cut message never ends a new request.
- The ``hclk`` side needs no such wait after ``hresetn``. The core loads the
  held configuration in every cycle of its synchronized request, and a
  request lasts at least one ``hclk`` period, longer than a core period, so
  the core never misses a new request and a cut one has ended before the
  ``hclk`` side can launch again.

EMPTY path
^^^^^^^^^^

Releases 1.0 to 1.4 have no ``EMPTY``, and release 1.5 adds it. Its event
starts in the output unit, which already decodes the zero count for
``res_z0``, and joins the other flags at the core side of ``vtx_regs``:

.. list-table::
   :header-rows: 1

   * - register
     - unit and gate
     - reset
     - loads
   * - ``empty_toggle``
     - output, ``result_gate`` (``result_clk``, the result registers' gate)
     - ``rst_n``
     - its inverse when the result registers load with a count of zero
   * - ``empty_toggle_copy``
     - registers, ``u_clk_sync_gate`` (always open)
     - ``rst_n``
     - the toggle (``status_empty_toggle``), in every cycle
   * - ``empty_pending``
     - registers, ``u_clk_sync_gate``
     - ``rst_n``
     - set when the toggle and its copy differ, cleared by ``status_launch``
   * - ``status_held_empty``
     - registers, ``u_clk_gate``
     - none
     - ``empty_pending`` at ``status_launch``
   * - ``empty`` (``EMPTY``)
     - registers, ``u_hclk_gate``
     - ``hresetn``
     - set at ``status_take`` from ``status_held_empty``, cleared by a write
       of 1 to bit 2 of ``STATUS``

``status_launch`` takes ``empty_pending`` as a fourth term, beside the
overflow, saturation and core reset flags. The core-side gate's enable takes
``status_launch``, so its function gains that term too, but no gate needs a
new term of its own: the core-side gate already opens at ``status_launch`` and
the ``hclk`` gate at a take and at a write to ``STATUS``.

The event is a toggle and not a one-cycle flag because the output unit has no
always-open gate. Every one of its gates takes ``run``, so a flag there would
hold its value through a stall. The pending flag, cleared by the launch,
would then be set again from it, and ``EMPTY`` would come back one handshake
after software cleared it, with no new empty result (Design review, row E1).
A flag on ``result_clk`` would even hold until the next result loads, so
``EMPTY`` would return after every clear. The
toggle instead changes once for each zero-count result and holds through any
stall. Its copy on the always-open gate differs from it for exactly one
cycle, so the pending flag is set once for each such result. Toggle and copy
are reset together by ``rst_n``, so a core reset raises no event.

The toggle hangs on the existing result gate, so the enable of that gate,
which carries the stall from ``res_ready``, gets no new load. The register
file sees only the toggle's output, and the stall still reaches it through
the overflow and saturation inputs alone (see `Stall`_). The path from the toggle to its copy
runs from flop to flop in one core cycle.

Sign-off lists ``u_regs.status_held_empty`` as a qualified crossing with the
reason given for ``u_regs.status_held_overflow`` and the other held status
bits. The held flags load only at a launch, and a launch waits until the
synchronized acknowledge has fallen, which happens only after the ``hclk``
side has taken the previous message at the synchronized fall of
``status_request``. After ``rst_n`` the first launch also waits for the take
of any message that the reset cut (see `Crossings`_). A take therefore never
meets a change of held data.
Release 1.5 made this change as a metal fix (see `Release 1.5 metal fix`_).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` alone resets the core domain. Events in flight are lost, and no
  result is given for them. ``trk_ready`` and ``res_valid`` stay low until the
  clear sweep ends. The AHB side keeps its registers and keeps answering. On
  leaving reset the core asks for an update and runs with the current register
  values from then on.
- ``hresetn`` alone returns the registers to their reset values, and no
  transfer is accepted while it is low. On leaving reset the ``hclk`` side
  sends one update, and the core takes those values at the next scan that
  starts after the update lands.

Modes and test
~~~~~~~~~~~~~~

Sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz (40 ns), ``scan_en`` = 1 and ``test_mode`` = 1. Every functional flop
is a scan flop on a chain, the five status flops of ``EMPTY`` among them from
release 2.0, while the spare flops keep their scan enable tied low. Eight
chains are stitched by location after placement, chains 0 to 6 on
``clk`` and chain 7 on ``hclk``, and no chain ends on a synchronizer's first
stage. ``scan_en`` drives the test enable of every functional clock gate and holds the
SRAM ``MEN`` pins low, so shifting never writes the arrays. ``test_mode``
bypasses the reset synchronizer. The scan ports are in the RTL, with
``scan_out`` tied low until the chains are stitched.

Physical design
---------------

Floorplan
~~~~~~~~~

The outline is sized from the synthesized netlist at a starting utilization
of 53% and an aspect ratio of 1.3 to 1. ``flow/outline.tcl`` computes it from
the synthesis database and writes ``flow/outline.mk``.

RTL freeze: the RTL is frozen at commit 2006306, its last change, and the
outline below is frozen with it. ``flow/outline.mk`` holds the outline of the
frozen netlist, and ``make outline-check`` fails when a build's netlist gives
another. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit and in ``runs/``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis, ABC buffers left out
     - 489,884 um2 (``PEAK_DEPTH`` = 32)
   * - eight SRAMs of 702.83 x 136.97 um
     - 770,133 um2
   * - core, at 53%
     - 1759.20 x 1353.24 um (10.08, 10.08 to 1769.28, 1363.32)
   * - die, with a 10.08 um margin
     - 1779.36 x 1373.40 um, 2,443,773 um2
   * - spine between the SRAM columns
     - 353.5 um

Buffer 0 of every bank sits flush with the west core edge and buffer 1 flush
with the east edge. From south to north the core holds a 60 um band for the
clock root, the reset synchronizer and the scan pins, the bank 0 row (MX, pins
up), a 100 um channel, the bank 1 row (R0, pins down), a middle band of about
485 um, the bank 2 row (MX), a second 100 um channel, the bank 3 row (R0) and a
60 um band for ``vtx_regs``. Every SRAM has a 5 um placement blockage on each
side that is not flush with the core edge. The channels and the north band are
narrower than first planned (130 and 110 um), because the middle band could
not hold the scan, peak list, merge and kernel logic (runs/04 and 05).

The SRAMs block Metal1 to Metal4, which the placer's wire length does not
see. Each bank's registers and clock gates are therefore held in the bank's
half of its channel (``flow/anchor.tcl``): the capture registers of data-out
bit i at the pin of bit i, the SRAM and capture clock gates at the SRAM clock
pins, and the other registers at the x of a first placement. Global placement
then runs again around them, and they are freed for legalization and repair.

Pins are placed by interface. The track port is on the west edge and the
result port on the east edge, both beside the middle band. The AHB port is on
the north edge over the spine, ``clk`` and ``rst_n`` are in the southwest
corner, and the scan pins are spread along the south edge, one pair below the
strip of the core that its chain covers. From release 1.2 the chip is routed
to these pins, so the flow no longer chooses them. ``scripts/pin_table.py``
writes every signal pin's layer, centre and size from the release 1.1
abstract into ``flow/pin_table.tcl``, the pin stage places each pin from that
table, and the port check holds every new abstract's signal pins, supply
shapes and size equal to the 1.1 abstract.

Tie cells
~~~~~~~~~

Every flop of the library has a reset pin, so each register without a reset
ties ``RESET_B`` high, and the SRAMs' unused BIST and port B inputs are tied
too. The flow gives every tied pin a tie cell of its own, about 7,700 cells
after placement. From release 1.2 the pins of one tie kind share a tie cell
(``flow/tie_share.tcl``), at most N = 8 pins within D = 50 um of the group's
first pin:

- N is the Liberty fanout limit of 8, which the constraints also set.
- The tie cell has no capacitance limit of its own, so the library default
  of 0.3 pF holds. The tie cell sits at the members' median, at most 2D from
  any member, so a star of eight arms is at most 16D long. At the slow
  corner's 1.12 times 0.183 fF/um (Metal3) and 4.83 fF for each ``RESET_B``
  pin, 0.3 pF allows 1,270 um of wire, which is D = 80 um. We take 50 um to
  leave room for the router's detours.
- A gate joined to a wire that does not yet reach the tie cell's diffusion
  sees the kit's cumulative antenna ratio of 200. One ``RESET_B`` gate of
  0.328 um2 then allows 65 um2 of metal, 327 um of a 0.2 um wire, against at
  most 2D = 100 um for one arm. Once joined, the tie cell's 0.39 um2 of
  diffusion lifts the limit.

An SRAM's tied pins share their tie cells along the pin edge in runs of at
most eight within 50 um, and the kept cell stays at its pin, where the bank
anchors place it, since one that the placer moved to the spine once drove a
540 um net. Tie nets are constant, so sharing costs no timing.

Spare cells
~~~~~~~~~~~

From release 1.4 the block carries clusters of unused cells, so that a late
fix can be made in the metal layers alone while every base-layer mask is
kept. One cluster holds the cells that a small fix of a comparison, a
counter, a register field or a multiplexer needs:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_mux2_1``
     - 3
     - select a new value or hold a register field
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decode and enables
   * - ``sg13g2_inv_1``
     - 2
     - polarity
   * - ``sg13g2_xor2_1``
     - 2
     - comparison and count bits
   * - ``sg13g2_buf_2``
     - 2
     - split a load or a long wire
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - two-level terms and carries
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register bits, the design's own register master
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate, since every register must sit below exactly one

The mix follows the one logic change that the block has needed so far, the
tap change of release 1.1. It patched 38 register bits with 62 cells, of
which 36 were ``sg13g2_mux2_1``, 8 buffers and the rest two-input gates, an
inverter pair and one ``xor2`` and ``xnor2`` (run record 20). A fix of that
size is a rebuild. The clusters are meant for fixes of a few bits, where a
multiplexer in front of a register, a gate in an enable and a spare flop
cover most cases.

Every input is tied low, except the flops' ``RESET_B``, which is tied
high, by the shared tie rule of the section above (at most 8 pins a tie cell,
all within the cluster). Outputs are left open. The flops' and the clock
gate's clock pins are tied low, so spares are no clock sinks and take no
clock power. Spare flops are not on the scan chains. A spare that a fix
uses would otherwise have to be cut out of its chain or kept shifting
through logic that the fix changes, and the chains of the released
layout, which the scan shift test holds, would change with every fix. A
spare flop that a fix takes into use is therefore a non-scan register
unless the fix also joins it to a chain.

Reach
^^^^^

A spare joined into a path adds its own delay and a detour of wire from the
logic to the cluster and back, about twice the distance ``d`` between the
register and the cluster. We allow a tenth of the period of the faster
grade, 0.624 ns at 160.32 MHz, for the fix on a path that has that much
slack. At the slow corner a ``sg13g2_nand2_1``
driving the detour's wire (0.194 fF/um, the platform's 0.173 fF/um times the
corner's 1.12) gives, from a 0.15 ns input transition:

.. list-table::
   :header-rows: 1

   * - ``d``
     - detour load
     - ``nand2_1``
     - ``mux2_1``
   * - 100 um
     - 39 fF
     - 0.37 ns
     - 0.39 ns
   * - 200 um
     - 78 fF
     - 0.64 ns
     - 0.53 ns
   * - 300 um
     - 116 fF
     - 0.90 ns
     - 0.70 ns

The wire's own delay over 400 um is about 30 ps at 2.07 ohm/um. Release 1.4
took ``d`` = 200 um against a tenth of 7.128 ns (0.67 ns with the wire).
From release 2.0 we take ``d`` = 180 um, measured in x plus y from a register
to the centre of its nearest cluster: about 0.59 ns for the ``nand2_1`` and
0.61 ns with the wire.

Placement
^^^^^^^^^

``flow/spares.tcl`` plans the clusters after global placement from the
placed registers, with no fixed coordinates. Registers are grouped by unit
from their names (banks, input, kernel, scan, peak list, merge, output and
register file), and every other cell counts to the unit that holds most
registers within its 50 um square. Cluster centres are first chosen over
all registers until every register is within 150 um of one, which leaves
30 um of the reach for legalization and the cluster's own extent. Each centre takes the unit
that holds most of its registers. A unit whose share of clusters is then
below its share of the standard cells gets more, each on its register
farthest from any centre. A centre always stands on a register, so it lies
in a row. The cells of a cluster are set in four rows about the centre and
legalized with the rest of the design. Gates are ``dont_touch``. Flops and
the clock gate are left free, because the tree builder stops on a
``dont_touch`` register (ODB-0370).

The release 2.0 placement gives the plan below (``flow/spares.tcl`` at
placement, ``make spare-check`` on the final database):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - cells
     - clusters
   * - scan
     - 1,678
     - 14,387
     - 33
   * - bank
     - 1,020
     - 5,085
     - 30
   * - peak list
     - 2,388
     - 7,158
     - 16
   * - merge
     - 605
     - 3,622
     - 8
   * - kernel
     - 347
     - 2,728
     - 6
   * - register file
     - 208
     - 994
     - 3
   * - input
     - 48
     - 330
     - 1
   * - output
     - 93
     - 560
     - 1
   * - top level
     - 3
     - 12
     - 1

That is 99 clusters of 18 cells and 7 tie cells, 1,782 spare cells and 693
tie cells, 36,464 um2. Release 1.4 had 72 clusters at a reach of 200 um. The
banks take more clusters than their share of cells, because their registers
lie in two channels 1,759 um long. Every register is within 150 um of a
cluster centre at placement.

``make spare-check`` holds every spare of the placed database in the final
one, with the same master, its inputs on tie cells of the right level, its
outputs open and its gates ``dont_touch``, every cluster with the full mix,
and every register within 180 um of a cluster centre. The project's other
checks count spares as a class of their own. They are left out of the
standard-cell goal of release 1.2, of the scan chains, of the clock sinks
and of the hold-buffer share, and each script says why.

Clock tree
~~~~~~~~~~

``clk`` enters in the southwest corner. The tree is built after placement
with clusters of at most eight sinks, because the Liberty fanout limit of 8
binds clock nets too. Every sink sits below exactly one clock gate, so every
branch has the same gate depth. The targets at the slow corner are an
insertion delay of at most 2.7 ns and a skew of at most 0.6 ns over every
core sink, the SRAM clock pins included, and every register on a port path
within 500 ps of the mean arrival. ``hclk`` gets its own small tree from the
north edge. Its pin drives one buffer beside it, since every port meets a
buffer before any other cell, and that buffer drives the register file's two
``hclk`` gates: the gate of its registers and the always-open gate of its
synchronizers. The buffer is sized to its load by the rule of the next
section. The constraints are read again after the tree, so that port
budgets count from the mean clock arrival, and only then is timing repaired.

The skew limit holds for two figures, both with the 5% derates in. One is the
spread of the late insertion delay over every core sink. The other is the
timer's skew between the launching and the capturing register of each path,
late against early arrival with the common path pessimism removed. Clock
gates are not sinks, so the enable check of a gate, which takes the clock
ahead of its branch, counts in neither.

Clock buffer sizes
^^^^^^^^^^^^^^^^^^

The tree is built of ``sg13g2_buf_16``. Every leaf, that is every clock
buffer that drives only register or SRAM clock pins (the tree builder's
leaves, depth padding and gate buffers in front of a lone register, and the
ECO's copies), is then given the smallest buffer whose output transition at
the slow corner stays within 0.10 ns at the load that it drives, sink pins
and estimated wire together, from a 0.10 ns input transition. The buffers
above the leaves keep ``sg13g2_buf_16``. Sized by the same rule at every
level, a trial tree grew from 2.2 to 4.0 ns of insertion and 1.28 ns of
spread, because the long nets above the leaves have a wire resistance that a
lumped load leaves out. The figures below are read from
the slow Liberty tables at that input transition. Energy is the mean of the
rise and fall internal energy for one output transition at 40 fF.

.. list-table::
   :header-rows: 1

   * - buffer
     - input capacitance
     - largest load
     - delay at that load
     - energy per transition
   * - ``sg13g2_buf_2``
     - 2.5 fF
     - 26 fF
     - 0.19 ns
     - 8.0 fJ
   * - ``sg13g2_buf_4``
     - 3.5 fF
     - 48 fF
     - 0.22 ns
     - 14.4 fJ
   * - ``sg13g2_buf_8``
     - 8.0 fF
     - 105 fF
     - 0.19 ns
     - 28.5 fJ
   * - ``sg13g2_buf_16``
     - 15.9 fF
     - any
     - 0.14 ns at 40 fF
     - 56.0 fJ

The transition limit of 0.10 ns lies well inside the 150 ps that sign-off
allows at a register clock pin at the typical corner. It also keeps the delay
of every size near 0.2 ns at its largest load, so that branches of unlike
loads stay within a few tens of picoseconds of each other, against the skew
limit of 0.6 ns. A leaf with eight flop clock pins (2.7 fF each) on a short
net drives about 40 fF and takes a ``sg13g2_buf_4``, at a quarter of the
internal energy of a ``sg13g2_buf_16`` and with a fifth of its input
capacitance on the level above.

Early leaves
^^^^^^^^^^^^

Equal depth does not give equal arrival: a branch with little wire arrives
early. In each round of the ECO on the routed design, a leaf whose sinks all
arrive more than 0.50 ns before the latest ``clk`` sink, on extracted wires
at the slow corner, takes ``sg13g2_dlygate4sd1_1`` in place of its buffer, at
the same depth, where its load is at most 13 fF: the delay cell's output
transition then stays within 0.10 ns from a 0.10 ns input transition (slow
Liberty tables). At that load it takes about 0.28 ns against 0.16 ns for a
``sg13g2_buf_2``, with 1.4 fF of input capacitance. The 0.10 ns between the
0.50 ns aim and the 0.6 ns limit are left to the reroutes of the later
rounds. A delay cell in the tree counts as a hold buffer in the project's
hold share, so that share is read high by the cells that the rule adds.

Power grid
~~~~~~~~~~

The standard-cell rails on Metal1 join TopMetal1 straps, 4 um wide at a
60 um pitch, that run north to south and are the block's supply pins.
Metal5 straps, 3 um wide at an 18 um pitch, run east to west over each SRAM,
cross its Metal4 supply pins and climb to TopMetal1. ``VDDARRAY!`` joins
``VDD``. TopMetal2 is left to the chip. Static IR drop must stay within 3% of
each rail at the slow corner, fed where the chip's TopMetal2 straps are
expected to land.

Integration notes
~~~~~~~~~~~~~~~~~

- The chip is expected to run TopMetal2 straps east to west over the block in
  VDD and VSS pairs at a 100 um pitch, VDD centred 50 um above each multiple
  of 100 um in the block's y and VSS on the multiples. Sign-off feeds each
  rail at every crossing of such a strap with one of the block's TopMetal1
  straps of the same net (``signoff/vtx.power.toml``, written by
  ``scripts/power_sources.py``). Another strap plan needs that file again.
- No signal or clock wire of the block is above Metal5, so TopMetal2 is free
  over the whole block.
- ``clk`` and ``rst_n`` enter in the southwest corner. The chip's jitter
  cleaner should sit there.

Portrait derivative
~~~~~~~~~~~~~~~~~~~

The second correlator chip gives the block a slot turned on its side, and
release 3.0 adds a second layout of the same netlist for it,
``vtx_portrait``. It is signed off at 140.28 MHz alone
(``signoff/vtx_portrait.toml``) and built by the flow variant in
``flow/portrait/`` into its own build folder (``make portrait-final``). The
macro keeps the name ``vtx``. The landscape layout and its two grades are
unchanged.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 1,373.40 x 1,779.36 um, the area of the landscape die
   * - core
     - 2,819 sites by 465 rows, 1,353.12 x 1,757.70 um from (10.08, 11.34)
   * - margins
     - 10.08 west, 10.20 east, 11.34 south, 10.32 north
   * - starting utilization
     - 52.98% with the frozen outline's areas, 53.72% with the netlist of
       release 2.0 (507,560 um2 of cells)
   * - SRAM column
     - 702.83 um wide, flush with the west core edge
   * - strip east of the column and its keep-out
     - 645.3 um

The floorplan snaps the core's lower edge to the row grid, as in the
landscape, so a core given from y = 10.08 um starts at 11.34 um with 464 rows.
The outline file (``flow/portrait/outline.mk``) therefore starts the core at
11.34 um, which keeps the planned 465 rows.

Two SRAMs side by side would need 1,405.7 um, so the eight stand in one column
in the kit's orientations R0 and MX. The stack from south to north, with each
lower edge snapped to the rows:

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - content
   * - south
     - 60.48
     - clock root, reset synchronizers, scan pins
   * - bank 0
     - 136.97 + 101.17 + 136.97
     - buffer 0 (MX, pins up), the bank's channel, buffer 1 (R0, pins down)
   * - back to back
     - 10.45
     - the two SRAMs' keep-outs
   * - bank 1
     - 136.97 + 101.17 + 136.97
     - as bank 0
   * - track gap
     - 78.49
     - the track port's wires
   * - bank 2, back to back, bank 3
     - as banks 0 and 1
     -
   * - north
     - 97.39
     - nothing placed

The north band is 25 um shorter than first planned (122 um), because the
planned stack left out the 10 um between the SRAMs of each pair of banks.

Each bank's logic is held in its own channel by the landscape's anchors
(``flow/portrait/anchor.tcl`` with the procedures of ``flow/anchor.tcl``): the
cells at the SRAM pins and the capture registers in the rows beside their
SRAM, the SRAM and capture clock gates at the clock pins, and the bank's
other registers and gates dealt over the rows of the channel's east 400 um,
so that the stall from the east edge reaches them in time. The kernel's and the input
unit's registers, the request registers with them, are dealt over the
strip's rows at the east mouth of the track gap, 220 um wide and 160 um tall,
so that each request has its full cycle from its register to its channel,
and the gap takes no cell during the second global placement. The register
file's two stall flags (``overflow_pending`` and ``saturated_pending``) are
held by the result port. Left free, the
kernel filled the gap and the channels of banks 1 and 2, and its nets crossed
the SRAMs there. After that placement, a net with pins in two bands of the
column and none in the strip has the cells of its band with the fewest
movable cells moved to the strip's west edge, as the landscape moves them
into its spine. Buffers that repair adds later are not moved, so run 9's
final database still has 128 such nets, 94 of them driven by repair buffers
(design review H15).

The plan put the input unit's registers at the track pins. The next
``trk_ready`` is computed from ``res_ready`` in the same cycle, and from the
east pin to the west edge that path missed by 1.5 ns at placement, so the
input unit sits with the kernel at the gap's mouth and the track port's
wires cross the gap.

Pins keep their edge, their layer and their order along the edge from the
release 2.0 abstract, and each edge's group moves as a whole by whole tracks
(``scripts/pin_table.py --layout portrait`` writes ``flow/portrait/pin_table.tcl``):

.. list-table::
   :header-rows: 1

   * - port
     - edge and layer
     - place
   * - track port
     - west, Metal3
     - in the track gap (832.49 to 910.98 um), 862.68 to 881.16 um
   * - result port
     - east, Metal3
     - centred at the die's middle
   * - AHB port
     - north, Metal2
     - centred over the strip
   * - ``clk``, ``rst_n``
     - south, Metal2
     - the landscape's x scaled by the die's width, in the southwest corner
   * - scan and test pins
     - south, Metal2
     - each chain's pair at the middle of its chain's strip in the placement
       of run 7 (run record 26), ``scan_en``, ``test_mode`` and chain 7's pair
       at their landscape distances from their neighbours

The clock trunk runs from the ``clk`` pin along the south band to 10 um east
of the column's keep-out and up to the middle of the track gap, where the
tree builder takes over. Its buffers are not fixed, and in run 9 the last one
stands at (862, 784) um, east of the gap's mouth (design review H18). ``hclk`` keeps its buffer under its pin on the north
edge. The power grid is the landscape's. The spare reach is that of release
1.4 at 7.128 ns, 200 um (150 um at placement), and clusters land in the
channels where the banks' registers are.

Release 1.5 metal fix
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 made the ``EMPTY`` and ``ID`` change (see `EMPTY path`_) on the
routed database of release 1.4 with that release's spare cells, so only the
metal and via masks changed. Its patches, ECO scripts and their checks are
kept at its commit (ad11dbe, run record 24). From release 2.0 the change is
part of the source, and its five registers (``empty_toggle``,
``empty_toggle_copy``, ``empty_pending``, ``status_held_empty`` and
``empty``) are ordinary scan flops on the chains of their clocks.

Budgets
-------

Event latency
~~~~~~~~~~~~~

We count from the edge ``T`` at which an event's last track transfers to the
edge at which its result transfers with ``res_ready`` high. The figures are
the pipeline depths of the RTL. With no stall, and no event that waits for
its buffer, they give the exact edge of every result.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - skid buffer and kernel stages K1 to K3, request in A0
     - ``T + 4``
   * - A0 to the write of A3, and ``fill_done``
     - ``T + 8``
   * - buffer full
     - ``T + 9``
   * - configuration token, when the scan is idle
     - ``T + 10``
   * - one token a cycle for each touched row, each gap and the final row
     - ``T + 10 + R``
   * - the entries of a token written to the list
     - 7 after the token
   * - end entry read by pass 1
     - 1 after its write, plus ``Q``
   * - end entry out of pass 4
     - 4 + ``H`` after its read
   * - ``res_valid`` high, then the result transfers
     - 1 and 2 after pass 4

``R`` is the number of touched rows plus one for each gap and one for the
final row, at most 129. Pass 1 reads one entry a cycle in list order, and
``Q`` is the number of entries still queued ahead of the end entry when it
is written. A pass holds a peak until the next entry arrives, to test the
join, and emits at most one entry a cycle, so an entry that arrives while
another is held waits one cycle. ``H`` (0 to 4) counts the passes in which
the end entry waits. An event that finds the back end idle therefore gives
its result at ``T + 24 + R + Q + H``, and a full event at most
``153 + Q + H`` cycles after its last track.

The scan waits for room in the list by a credit of slots: ``PEAK_DEPTH`` less
the entries in the list and the slots held for entries that tokens may still
write. A token takes, when it is issued, the slots of the entries it can
write:

- A configuration token takes 1.
- A gap row takes none and is issued whatever the credit.
- A final token takes 1 for the end entry and its share of the pool (below),
  0 or 1, for the last peak. The next event's configuration token goes with it
  only when the issue test below covers both. Otherwise the final token goes
  alone and the configuration token follows alone.
- A row token takes its share of the pool, 0 to 4 slots.

The peak slots of one event's row and final tokens that have not reached the
hill stage are held as one pool. The pool holds the smaller of their capacity
(4 a row, 1 for the final) and the event's hill room. For the pool, the hill
room is ``PEAK_DEPTH`` from the edge at which the event's configuration token
leaves the hill stage, and falls by the peaks that each of its tokens keeps,
from the second edge after the one at which that token leaves the hill stage
(6 edges after the token). Until then the pool is held too large by those
peaks. The peaks that a token keeps are limited at its hill stage by the
event's limit, less the peaks of the tokens before it. A token's share
is what the pool grows by, so no slot is held for a peak past the event's
limit. Tokens issued while a configuration token is still before the hill
stage belong to the next event, and take their full capacity. The share is
worked out from the tokens and the hill room as they stand in the cycle of
the issue, before that cycle's hill stage acts.

Slots come back in two ways:

- At the hill stage, 4 edges after the token, its kept peaks are known.
  Their slots stay held until the entries are written, 7 edges after the
  token, and the token leaves the pool, which then holds the smaller of the
  remaining tokens' capacity and the hill room.
- Each entry that pass 1 reads returns its slot at the edge of the read.

A slot that comes back at an edge can be taken from the next edge. Pass 1
reads one entry a cycle while the list holds any, and the stall freezes it
with the scan. The entries that stay in the list after a cycle's read, up to
6 of them, are therefore read before a token issued in that cycle writes, and
the token may count on their slots. The scan counts as many as the list held
in the cycle before, less two, a lower bound that needs no count of the
cycle's writes. A token is issued when the credit, plus the smaller of 6 and
that count (never below zero), covers what it takes. The credit can thus
fall below zero, and each read raises it by one as usual.

A gap row is fed only between two touched rows of one event. There is none
before an event's first row, because the configuration token already feeds
zeros. When rows wait for room, the result edge follows from these rules
cycle by cycle and not from a closed formula.

The worst case is a short event B of ``L`` tracks right after a full event
A, since B's scan must wait until A's scan has read its last row, at
``T_A + 138``. B's configuration token then goes with A's final token at
``T_A + 139``. Each track of B touches at most two rows and leaves at most
one gap, so ``R_B <= min(129, 3L + 1)``. B's latency is::

    153 + R_B + Q + H + W - L

where ``W`` counts the cycles in which A's last rows or B's rows wait for
room. It is largest at ``L = 43``, at ``239 + Q + H + W`` cycles. Rows wait
when A puts many kept peaks into its last rows, since they fill the list just
as B's rows need room. The ``latency`` run of the testbench holds two such
pairs, in each of which B's 43 tracks touch two rows of every three:

.. list-table::
   :header-rows: 1

   * - A
     - B
     - B's latency at ``PEAK_DEPTH`` = 32
   * - 64 kept peaks in rows 112 to 127, past every accepted limit
     - no kept peak
     - 241 cycles
   * - 32 kept peaks in rows 120 to 127, a full list at 32
     - 32 kept peaks
     - 248 cycles

``make latency-depths`` runs the same case at every accepted depth. The
worst result is 248 cycles at 32, 247 at 33, 246 at 34 and 35, 245 at 36 to
38 and 244 from 39 to 48.

Events start every 252 cycles, and a buffer is free again when its scan has
read and cleared its last row, at most about 140 cycles after its last
track, so the track port never waits for a buffer at that rate.

Stall path
~~~~~~~~~~

``res_ready`` arrives 3.2 ns after the clock, so the stall has
``7.128 - 3.2 - 0.21 = 3.72`` ns to reach every clock-gate enable and the
``MEN``, ``REN`` and ``WEN`` pins of the eight SRAMs. The SRAM control pins
need 0.32 to 0.97 ns of setup at the slow corner, and a clock gate sees its
clock about one gate delay earlier than the flops below it. That leaves about
2.4 ns for a buffer tree of about 150 loads across up to 1.9 mm, which is
placed from the east pin toward the spine. The ``trk_ready`` flop at the west
edge is one of its loads.

SRAM read and hold
~~~~~~~~~~~~~~~~~~

Clock to data out is 5.25 to 5.57 ns at the slow corner, about 5.6 ns with 5%
OCV. The capture flops sit at the pins with no logic between, which leaves
``7.128 - 5.6 - 0.21 = 1.3`` ns for wire, setup and skew.

SRAM hold is 0.85 to 0.94 ns on the address and 1.01 to 1.07 ns on
``B_DIN`` at the slow corner (0.34 and 0.42 ns at the fast corner), against
about 0.32 ns of clock to output from a pin flop. Hold repair therefore adds
delay cells on every address, data and control pin, about 0.8 ns a pin at
the slow corner.

Speed grades
~~~~~~~~~~~~

One synthesized netlist, routed database and GDS are signed off at two
grades: 140.28 MHz against the specification's limits and 160.32 MHz
(6.237 ns), four times the LHC bunch rate, against the grade's own. At
160.32 MHz an event arrives every 288 cycles, and the block keeps its figure
of one event per 252 cycles. The function is the same at both grades cycle
for cycle, so every latency step above stands at both.

.. list-table::
   :header-rows: 1

   * - figure
     - 140.28 MHz
     - 160.32 MHz
   * - ``clk`` period, setup / hold uncertainty
     - 7.128 ns, 0.21 / 0.05 ns
     - 6.237 ns, 0.21 / 0.05 ns
   * - ``hclk``
     - 12.5 ns, 0.38 / 0.05 ns
     - the same
   * - track input and ``trk_ready``, west
     - 2.85 ns
     - 2.50 ns
   * - ``res_ready`` in, east
     - 3.2 ns
     - 2.80 ns
   * - result outputs, east
     - 3.55 ns
     - 3.11 ns
   * - AHB-Lite, north, on ``hclk``
     - 5.6 ns
     - the same
   * - scan ports in ``func``; ``shift``, both clocks
     - 30% of the period; 40 ns
     - the same
   * - crossings and asynchronous inputs, ``set_max_delay``
     - 7.128 ns
     - 6.237 ns
   * - skew, insertion delay, port-register window
     - 0.6, 2.7, 0.5 ns
     - the same

The core-clock port budgets at 160.32 MHz are 7/8 of the 140.28 MHz ones,
rounded up to 10 ps, because the link layer and the result receiver of that
chip are closed at the same clock and each side of a port takes the same
share of the period. Jitter, skew and insertion delay are absolute and stay.
Both SDC files read the core period and the port budgets from the mode's
variables ``VTX_CLK_PERIOD``, ``VTX_TRACK_NS``, ``VTX_RES_READY_NS`` and
``VTX_RESULT_NS``, which ``signoff/vtx.toml`` and ``signoff/vtx_160.toml``
set, so the crossings' bound is one core period in ``shift`` too. The flow
builds at 160.32 MHz (``flow/grade.mk``).

The SRAM read sets the ceiling. Clock to ``A_DOUT`` is 5.30 to 5.31 ns at the
slow corner and 5.56 to 5.57 ns with the 5% late derate, and the capture
flop's setup is 0.32 ns. At ``6.237 - 0.21`` ns that leaves 0.13 to 0.15 ns
with the capture clock at the SRAM clock pin, so no faster grade is possible
with this memory. These are the timer's lines of release 1.5's sign-off
layout timed at 6.237 ns (run record 25). The capture flops therefore sit at
the pins with no logic between, their clock must not arrive earlier than
their SRAM's clock pin, and a later capture clock is paid for by the A2
stage behind them, within the 0.6 ns skew.

The stall is the other limit. ``res_ready`` has ``6.237 - 0.21 - 2.80 =
3.23`` ns, where it had 3.72 ns, while the tree, the setup of the clock-gate
enables and the SRAM enables, and the early clock of a gate stay. A gate sees
its clock 0.55 ns or more before the registers below it. Release 1.5's layout
timed at 6.237 ns misses by 0.140 ns into the ``a5`` gate of bank 3, with
123 endpoints of ``res_ready``: 69 clock-gate enables, 32 SRAM enable pins
and 22 register inputs.

Retimed registers
^^^^^^^^^^^^^^^^^

Release 2.0 keeps every port's behaviour of release 1.5 cycle for cycle. Two
units are retimed, each for the placed timing report named in run record 25,
and ``make equiv`` proves every unit cycle-equivalent to its release 1.5 RTL
with a miter of the two (``tests/equiv/``). Neither change moves an update
to another cycle, so no reader needs an assertion beside the proofs.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - change
   * - bank
     - ``a3_total``, ``a3_carry_low``, ``a3_carry_high`` (in place of
       ``a3_sum`` and ``a3_saturated``)
     - A3 keeps each half's sum before saturation and its carry, and
       saturates behind the register. A3's sums are forwarded to A2
       unsaturated, and a half that A3 holds saturated is put back to all
       ones behind the adder, with its carry set when the increment is not
       zero.
   * - scan
     - ``current_lowest``, ``group_buffer``
     - The lowest row of ``current_rows`` is kept in a register beside it.
       The next group is worked out both from the pending groups of the
       scanning buffer and from the next buffer, and ``rows_left`` only
       chooses between them. Each group's rows are selected by its own copy
       of ``scan_buffer``.


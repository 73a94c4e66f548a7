Emerson-VTX interface
=====================

The block has a track input on its west edge, a result output on its east
edge, an AHB-Lite slave on its north edge, and the core clock, reset and scan
pins on its south side. This note gives what is seen at those ports and in the
registers, fully enough to verify the block from them. The function behind the
ports is defined in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140.28 MHz, or 160.32 MHz at the faster grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``trk_z0``
     - in
     - 12
     - ``clk``
     - track z0, two's complement
   * - ``trk_weight``
     - in
     - 6
     - ``clk``
     - track weight
   * - ``trk_class``
     - in
     - 2
     - ``clk``
     - resolution class
   * - ``trk_last``
     - in
     - 1
     - ``clk``
     - last track of the event
   * - ``trk_valid``
     - in
     - 1
     - ``clk``
     - a track is offered
   * - ``trk_ready``
     - out
     - 1
     - ``clk``
     - the block takes the track offered in this cycle
   * - ``res_count``
     - out
     - 6
     - ``clk``
     - vertices above ``VERTEX_THRESHOLD``, saturated at 63
   * - ``res_z0``
     - out
     - 12
     - ``clk``
     - z0 of the leading vertex (bin centre)
   * - ``res_weight``
     - out
     - 18
     - ``clk``
     - weight of the leading vertex
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the result offered in this cycle
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 80 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizer, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every input except ``res_ready`` and the two resets goes straight to a
register, and every output comes from a register.

Track port
~~~~~~~~~~

A track transfers in a cycle with ``trk_valid`` and ``trk_ready`` both high.
``trk_ready`` comes from a flop. It is low during reset and the clear sweep
after it, low while the stall or a busy event buffer holds the pipeline and
the skid buffer is full, and high otherwise. The sender may raise or drop
``trk_valid`` at any time. No track is lost or repeated, whatever the stall
does.

Result port
~~~~~~~~~~~

A result transfers in a cycle with ``res_valid`` and ``res_ready`` both high.
Once raised, ``res_valid`` and the result fields hold until the transfer. A
cycle with ``res_valid`` high and ``res_ready`` low is a stall. It freezes
the core, so ``trk_ready`` falls once the skid buffer is full. A receiver that
raises ``res_ready`` only after it sees ``res_valid`` costs one cycle a result,
and while tracks arrive back to back, ``trk_ready`` is low in the cycle after
each such stall. While ``res_ready`` stays high, a result
leaves at most 252 cycles after its event's last track (see the specification
for the exact bound).

Registers
---------

The slave decodes ``haddr[7:2]``. It answers every transfer in one cycle:
``hreadyout`` is always high and ``hresp`` is always OKAY. A transfer is
started by an address phase with ``hsel``, ``hready`` and ``htrans[1]`` high.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x00
     - ``ID``
     - 31:0
     - read
     - 0x5654_5802
     - block identifier, with the revision in bits 7:0
   * - 0x04
     - ``PEAK_THRESHOLD``
     - 15:0
     - read, write
     - 300
     - a maximum is kept when its height is above this
   * - 0x08
     - ``MERGE_DISTANCE``
     - 7:0
     - read, write
     - 4
     - peaks closer than this, in bins, may be joined
   * - 0x0C
     - ``SPLIT_WIDTH``
     - 7:0
     - read, write
     - 12
     - an unjoined peak wider than this, in bins, is split
   * - 0x10
     - ``VERTEX_THRESHOLD``
     - 17:0
     - read, write
     - 1000
     - a vertex counts when its weight is above this
   * - 0x14
     - ``STATUS``
     - see below
     - read, write 1 to clear
     - 0
     - sticky flags and update state

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - access
     - description
   * - 0
     - ``OVERFLOW``
     - read, write 1 to clear
     - an event had more kept peaks than ``PEAK_DEPTH``
   * - 1
     - ``SATURATED``
     - read, write 1 to clear
     - the true sum of an add to a density bin exceeded 65,535
   * - 2
     - ``EMPTY``
     - read, write 1 to clear
     - a result with a vertex count of zero was offered on the result port.
       It is set once for each such result, whatever the stall does. Like
       the other two flags it is sticky and reset to 0 by ``hresetn``.
   * - 8
     - ``UPDATING``
     - read
     - a write to ``PEAK_THRESHOLD``, ``MERGE_DISTANCE``, ``SPLIT_WIDTH`` or
       ``VERTEX_THRESHOLD``, whatever its value and byte lanes, has not yet
       reached the core

After a single write while no update is in flight, ``UPDATING`` clears
within 8 ``hclk`` cycles at the nominal clocks: one to launch the request, two
to synchronize it into the core, one core cycle to load it, and two to
synchronize the acknowledge back, with a cycle of margin on each side.

The core sends its flag events to the ``hclk`` side in a status message,
which carries three bits, one for each of ``OVERFLOW``, ``SATURATED`` and
``EMPTY``. Because the message crosses by a handshake, a flag is set some
cycles of each clock after its event in the core. With no message in flight
and the nominal clocks, a flag can be read within 16 ``hclk`` cycles of the
event. The handshake itself takes about 9: two core cycles to reach the
pending flag and launch, two ``hclk`` cycles to synchronize the request, one
to acknowledge, two core cycles to synchronize the acknowledge and drop the
request, two ``hclk`` cycles to synchronize its fall and one to take the
message. Events that
arrive while a message is in flight go in the next one, which can double
that time.

Release 1.5 changed these registers in two places. ``ID`` carries revision
02, where releases 1.0 to 1.4 read 0x5654_5801 (revision 01). ``EMPTY`` is
new. In releases 1.0 to 1.4 bit 2 of ``STATUS`` is unused, and the status
message carries only the other two flags. Release 2.0 keeps both at either speed grade, and
its ports and registers behave as release 1.5's cycle for cycle.

Unused bits read as zero. Writes to unused bits, to ``ID`` and to unmapped
addresses are ignored, and unmapped addresses read as zero.

``hsize`` of 0 writes one byte lane and 1 writes a halfword, selected by
``haddr[1:0]``. Any larger size writes the whole word. Reads return the whole
word.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two tracks add to one SRAM word within three cycles
     - both increments land; the later request adds to the earlier sum by
       forwarding, never to the stale SRAM word
   * - a read and a write of one SRAM word at one edge
     - cannot occur: the bank suppresses the read and forwards the sum
   * - a register write while a configuration update is in flight
     - completes with no wait state; it is sent by the next update, so the
       core ends with the latest values
   * - a register read right after a write to the same register
     - returns the register's value after that write, so a ``STATUS`` flag
       written with 1 reads 0 unless an event sets it at that edge
   * - an event for ``OVERFLOW``, ``SATURATED`` or ``EMPTY`` in the core in
       the cycle that software clears that flag
     - the flag stays set
   * - a stall in the cycle a track transfers
     - the track is kept in the skid buffer; ``trk_ready`` falls at the edge
       at which the skid buffer becomes full, so at most two tracks transfer
       during one stall
   * - a stall in the cycle ``trk_last`` transfers
     - as above; the event ends normally after the stall
   * - ``res_ready`` high in the cycle a result appears
     - the result transfers in that cycle, with no stall
   * - a new event arrives before its buffer is free
     - its first track waits and ``trk_ready`` falls until the buffer is free
   * - more than ``PEAK_DEPTH`` kept peaks in one event
     - the lowest ``PEAK_DEPTH`` in z are used, the rest dropped, and
       ``OVERFLOW`` is set
   * - an add's true sum exceeds 65,535
     - the bin stays at 65,535 and ``SATURATED`` is set
   * - a result with a vertex count of zero, with or without a stall while
       it waits
     - all three result fields are zero and ``EMPTY`` is set once; after
       software clears it, it stays clear until the next such result
   * - a joined weight passes 262,143
     - it stays at 262,143
   * - more than 63 vertices above threshold
     - ``res_count`` stays at 63
   * - a register written while an event is being scanned
     - that event keeps the values taken when its scan started

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - first access after it ends
   * - ``rst_n`` alone
     - clears the core, drops events in flight without a result, and clears
       both buffers in 128 cycles with ``trk_ready`` and ``res_valid`` low;
       registers keep their values, and the slave keeps answering.
       ``OVERFLOW``, ``SATURATED`` and ``EMPTY`` keep theirs, and the reset
       sets none of them. A flag event that is still pending in the core,
       not yet sent in a message, is lost. That covers an event in the two
       core cycles before the reset, or in about one handshake before it
       when a message is in flight. A message already launched is still
       taken after the reset
     - a track is taken once ``trk_ready`` rises; the core asks for and loads
       the current registers before the sweep ends. Until that update lands,
       the core uses the register reset values, and the update waits while
       ``hresetn`` is low
   * - ``hresetn`` alone
     - returns every register to its reset value, so ``OVERFLOW``,
       ``SATURATED`` and ``EMPTY`` read 0; no transfer is accepted while it
       is low; tracks and results go on. A message that the core had
       launched before the reset, or events that arrive while it is low, are
       taken after it ends, so a flag can read 1 again a few hundred
       nanoseconds after the release with no new event since. A message whose
       request had already fallen is lost
     - a transfer in the first ``hclk`` cycle after release is taken; the
       reset values reach the core by one update and apply from the next scan
       that starts after it lands

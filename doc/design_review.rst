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

Emerson-VTX integration notes
=============================

Emerson-VTX is a flat hard macro of 1779.36 x 1373.40 um in IHP SG13G2,
placed once on the correlator chip. It takes tracks on its west edge,
returns one result per event on its east edge, and is programmed over an
AHB-Lite slave on its north edge. The core clock ``clk`` runs at 140.28 MHz
(7.128 ns) and ``hclk`` at 80 MHz, asynchronous to each other. Signals use
Metal2 to Metal5, the supply pins are TopMetal1 straps, and TopMetal2 is free
for the chip. Function, ports and registers are given in :doc:`specification`
and :doc:`interface`.

These notes describe release 1.2, the layout rebuilt for area with the
function of release 1.1 (run record *Release 1.2: area recovery rebuild*).
Pins of one tie kind share a tie cell, the clock tree has no dummy loads,
every pin is placed where the release 1.1 abstract has it, and the ECO stage
ends only with at least +0.025 ns of fast hold. The closing build ran from a
clean checkout with the flow of commit 77183d0, and its views were committed
at commit 3a0ef94, where its whole ``make signoff`` gave SIGNOFF PASS with
every own script passing (run record *Release 1.2: area recovery rebuild*).

Release 1.0 (commit 7159229) is the closing build of run record *Closing run
with the clock trunk*. Release 1.1 changed only the class 3 kernel taps, by an
ECO on that routed database (run record *ECO for release 1.1: class 3 taps*).
Both are signed off. The release 1.1 views are in ``views/release_1.1``, and
their abstract is the reference for the pins, supply shapes and size of every
later abstract.

Every figure below was measured again on the release 1.2 closing build:

- pin positions from the abstract;
- clock tree paths and port timing from the views and the timing reports of
  the build's hand-off run;
- mean arrivals, port windows, sign-off's skew and power from a sign-off run
  of the slack, electrical, power and clocks groups on the final database,
  which passed every item;
- static IR drop from the ``ir`` group of the whole sign-off run, which
  passed;
- clock depth, insertion delay and scan lengths from our own clock check and
  scan shift simulation on the final database.

The release 1.2 netlist has two fewer ``clk`` sinks than that of 1.0, because
of the class 3 tap change.

Views
-----

``make handoff`` builds every view from one final routed database, by
default the ECO stage's. ``HANDOFF_RESULTS`` points it at another results
folder. The views land in ``build/handoff``, and ``make views`` copies the
LEF and both Liberty views into ``views/``, where sign-off's rebuilt check
holds them equal to a new build.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``vtx.gds``
     - the flow's GDS, with the SRAMs' layout merged from the kit
   * - abstract
     - ``vtx.lef``, committed
     - pins on their layers and edges, VDD and VSS as TopMetal1 straps,
       obstructions over the whole die on Metal1 to Metal5 and TopMetal1,
       cut back from every pin by that layer's spacing, and nothing on TopMetal2
   * - timing
     - ``vtx_slow_1p08V_125C.lib``, ``vtx_fast_1p32V_m40C.lib``, committed
     - the functional mode at each corner, one corner per session
   * - netlist
     - ``vtx.v``
     - every cell with a function, without supplies
   * - netlist with physical cells
     - ``vtx.physical.v``
     - also the fill, decap and antenna cells, with their supply pins
   * - parasitics
     - ``vtx.slow.spef``, ``vtx.fast.spef``
     - one extraction with the flow's rules, capacitance scaled to 1.12
       (max RC) and 0.88 (min RC) by its ``*C_UNIT`` line, as sign-off reads it
   * - constraints
     - ``vtx_func.CORNER.sdc``, ``vtx_shift.CORNER.sdc``
     - each mode as sign-off reads it, with every port delay counted from the
       clock port (see `Port timing`_)

``make port-check`` holds the LEF, both Liberty views and the netlist to the
same 29 ports (165 bits) with the same directions and widths, and VDD and VSS
as supply pins of the LEF and both views. It also holds the abstract's signal
pins, supply shapes and size equal to those of the release 1.1 abstract.
``make port-check-views`` does the same for the committed views against the
RTL, without a layout.

Pins
----

Pins are 0.20 x 0.72 um rectangles at the die edge, on Metal3 on the west and
east edges and on Metal2 on the north and south edges. Positions are pin
centres, measured from the die's lower left corner. The flow's pin placer
chose them in the first layouts, within each interface's region: the middle
band on the west and east edges, the spine on the north edge, the first 40 um
of the core's south edge for ``clk`` and ``rst_n``, and the next 120 um for
``scan_en`` and ``test_mode``. From release 1.2 on, the pin stage places
every pin from a table written from the release 1.1 abstract
(``flow/pin_table.tcl``), and the pin placer places none. The release 1.2
abstract has all 165 signal pins and the 177 supply shapes exactly where the
release 1.1 abstract has them, and the positions below were read from it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - direction
     - layer
     - position (um)
   * - south, southwest corner
     - ``clk``
     - in
     - Metal2
     - x 48.48
   * - south, southwest corner
     - ``rst_n``
     - in
     - Metal2
     - x 49.44
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - Metal2
     - x 128.16, 169.44
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Metal2
     - see `Scan`_
   * - west
     - ``trk_z0[11:0]``, ``trk_weight[5:0]``, ``trk_class[1:0]``,
       ``trk_last``, ``trk_valid``
     - in
     - Metal3
     - y 887.46 to 905.94
   * - west
     - ``trk_ready``
     - out
     - Metal3
     - y 905.10
   * - east
     - ``res_z0[11:0]``
     - out
     - Metal3
     - y 467.46 to 623.70
   * - east
     - ``res_weight[17:0]``, ``res_count[5:0]``
     - out
     - Metal3
     - y 624.54 to 721.98
   * - east
     - ``res_ready``, ``res_valid``
     - in, out
     - Metal3
     - y 722.82, 723.66
   * - north
     - ``hclk``
     - in
     - Metal2
     - x 739.68
   * - north
     - ``hrdata[31:0]``, ``hready``, ``hreadyout``, ``hresetn``, ``hresp``,
       ``hsel``, ``hsize[2:0]``, ``hwrite``, ``haddr[7:0]``
     - in, out
     - Metal2
     - x 732.96 to 798.24
   * - north
     - ``hwdata[31:0]``, ``htrans[1:0]``
     - in
     - Metal2
     - x 779.04 to 1045.92

``clk`` and ``rst_n`` sit in the southwest corner, beside the chip's jitter
cleaner and link receivers.

Clocks and resets
-----------------

Port budgets count from the block's mean register arrival, so the chip's
registers on the port paths should take their clock about as late after the
block's clock pin as that mean. The Liberty views carry the earliest and latest
register as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock
pin, without derates and with an ideal edge at the pin. Sign-off's mean
arrival, against which the port budgets count, is the mean over the block's
registers, SRAMs left out, of each register's arrival midway between early
and late with 5% OCV. It includes the ``sg13g2_buf_4`` that drives the clock
port in the constraints.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest and latest register, rising (views)
     - mean arrival (sign-off)
   * - ``clk``
     - slow
     - 1.574 to 2.060 ns
     - 1.899 ns
   * - ``clk``
     - fast
     - 0.730 to 0.973 ns
     - 0.871 ns
   * - ``hclk``
     - slow
     - 0.641 to 0.652 ns
     - 0.708 ns
   * - ``hclk``
     - fast
     - 0.283 to 0.295 ns
     - 0.308 ns

In the same sign-off, registers on port paths lie within 222 ps of the mean of
``clk`` and 6 ps of that of ``hclk`` at slow, and within 99 ps and 6 ps at
fast, against the specification's 500 ps. Sign-off's skew figure for ``clk``
is 0.486 ns.

Our own clock check reads the final database at slow with the functional
constraints, so its arrivals are late ones, with the port's driver and the
5% derate. Its results:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
     - specification's limit for ``clk``
   * - sinks and their depth
     - 6,113, every one at 11 gate and buffer levels
     - 138, every one at 4 levels
     - equal depth
   * - insertion delay
     - 1.712 to 2.223 ns, mean 1.994 ns
     - at most 0.747 ns
     - 2.7 ns
   * - spread of insertion
     - 0.511 ns
     -
     - 0.6 ns
   * - skew between launching and capturing registers
     - 0.444 ns
     - 0.012 ns
     - 0.6 ns
   * - registers on port paths, furthest from the mean
     - 0.233 ns
     -
     - 0.5 ns

Each reset may be asserted alone, and the other domain keeps running
(:doc:`interface`, section Resets):

- ``rst_n`` alone resets the core domain. Events in flight are lost without a
  result, both event buffers are cleared in 128 cycles, and ``trk_ready`` and
  ``res_valid`` stay low until the sweep ends. The AHB slave keeps its
  registers and keeps answering. ``rst_n`` is asserted asynchronously and
  released through the two flops of ``vtx_reset_sync`` on ``clk``, so the
  chip may release it at any time while ``clk`` runs. Its paths are bounded by
  one core period from the port with clock latency ignored, and have no hold
  relation. The views carry it as a setup arc to ``clk`` (-1.134 ns at slow),
  and the chip's constraints should give it the same bound of one core
  period instead.
- ``hresetn`` alone returns the registers to their reset values, and no
  transfer is taken while it is low. On release the AHB side sends one update,
  and the core takes the reset values at the next scan that starts after it.
  ``hresetn`` is the asynchronous reset of the ``hclk`` registers of
  ``vtx_regs`` with no synchronizer, because one would lose a transfer in the
  first cycle after release. Its release must therefore come from an ``hclk``
  register of the AHB system and meet the north budget of 5.6 ns. The views
  carry it as setup and hold arcs to ``hclk`` (1.936 and 0.104 ns at slow).

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by ``sg13g2_buf_4`` and outputs load 10 fF. Every input but
``res_ready`` and the resets goes straight to a register, and every output
comes from a register. ``res_ready`` feeds the stall, which reaches every
clock-gate enable and the MEN, REN and WEN pins of the eight SRAMs.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - setup, hold or clock to output (views, slow)
     - same (views, fast)
     - least port slack with derates (slow, fast)
   * - track input
     - 2.85 ns in
     - setup at most 0.836 ns, hold at most 0.913 ns
     - 0.188 ns, 0.483 ns
     - setup 1.016 and 2.870 ns, hold 0.701 and 0.231 ns
   * - ``trk_ready``
     - 2.85 ns out
     - 2.731 to 2.775 ns
     - 1.215 to 1.229 ns
     - max 3.148 and 3.692 ns, min 0.741 and 0.277 ns
   * - result output
     - 3.55 ns out
     - 2.177 to 2.249 ns
     - 0.983 to 1.010 ns
     - max 3.000 and 3.222 ns, min 0.215 and 0.057 ns
   * - ``res_ready``
     - 3.2 ns in
     - setup 1.114 ns, hold 0.723 ns
     - 0.363 ns, 0.409 ns
     - setup 0.458 and 2.376 ns, hold 0.917 and 0.319 ns
   * - AHB inputs
     - 5.6 ns in
     - setup at most 1.585 ns, hold at most 0.148 ns
     - 0.566 ns, 0.081 ns
     - setup 4.066 and 5.581 ns, hold 0.429 and 0.142 ns
   * - AHB outputs
     - 5.6 ns out
     - 1.133 to 1.418 ns
     - 0.486 to 0.596 ns
     - max 5.774 and 6.217 ns, min 0.354 and 0.119 ns

The figures are from the hand-off run of the release 1.2 closing build.
Setup and hold are against an ideal edge at the clock pin and hold no
uncertainty. The port
slacks are the block's flat timing with the boundary constraints and the
mode's derates, without drivers. Every port meets its budget at both
corners. The least setup slack of any port is that of ``res_ready`` at slow.
Sign-off, which also drives the inputs, finds the block's worst setup path at
fast from ``res_ready``, while its worst at slow lies inside the block (see
`Known limitations`_).

The Liberty views model only the paths between ports and registers. The
eight SRAMs are inside the block, no SRAM pin reaches its edge, and their
paths appear in no arc. Inside the block they were timed as black boxes by
the kit's Liberty. The views hold the functional mode alone, with
``scan_en`` and ``test_mode`` at 0, so those two pins have no arc and the
shift mode is timed by its constraints only.

Each view was timed against the block at its corner in the hand-off run.
Without derates, every setup and hold time and every clock to output time of
the views agrees with the block's flat timing within 0.7 ps at slow and
0.6 ps at fast. The one exception is the setup arc of ``rst_n``, which reads
1.4 ps more in the view at both corners, about 0.1% of its figure. The views
hold no derates, because the timing model leaves them out:

- With the chip's 5% derates on the block instance, clock to output agrees
  within 1 ps.
- Setup and hold times of the inputs then come out smaller than the block's
  own timing with derates, by up to 223 ps of setup and 151 ps of hold at slow
  (96 and 67 ps at fast), the most at ``trk_valid``. The chip must keep that
  margin on its paths into the block, or hold its launch to the port budgets
  of the boundary constraints, which sign-off checks with derates.

The boundary constraints, ``vtx_func.CORNER.sdc`` and ``vtx_shift.CORNER.sdc``,
are each mode as sign-off reads it with the port delays moved to the clock
ports. Each delay that counts from a register's clock arrival gets that
arrival at the corner added (inputs) or taken off (outputs), late for
``-max`` and early for ``-min``. The track input's 2.85 ns, for example,
reads 4.844 ns from the ``clk`` edge at slow and 3.765 ns at fast.

Power
-----

VDD and VSS are 4 um TopMetal1 straps that run the whole height of the die
at a 60 um pitch, and are the block's supply pins. VDD straps are centred at
x = 50.08 + 60k um (29 straps, up to 1730.08 um) and VSS straps at
x = 20.08 + 60k um (30 straps, up to 1760.08 um). The standard-cell rails on
Metal1 join them, and Metal5 straps over each SRAM join its Metal4 supply
pins to them. ``VDDARRAY!`` joins VDD.

The chip's TopMetal2 straps are expected to run east to west in VDD and VSS
pairs at a 100 um pitch, VDD centred at y = 50 + 100k um and VSS at
y = 100k um. Static IR drop was analysed with each rail fed at every crossing
of such a strap with a block strap of the same net (406 points on VDD, 390 on
VSS, listed in ``signoff/vtx.power.toml``). Another strap plan needs that
file written again by ``scripts/power_sources.py`` and the drop analysed again.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop at slow
     - left of the 3% for the chip
   * - VDD
     - 0.663 mV (0.061%)
     - 2.939% (31.7 mV of 32.4 mV)
   * - VSS
     - 0.617 mV (0.057%)
     - 2.943% (31.8 mV of 32.4 mV)

The drops come from the ``ir`` group of the whole sign-off run of the release
1.2 closing build. The two levels' drops add, so the chip's own drop to its
TopMetal2 straps above the block must stay within what is left.

The workload run (``+test=workload``, one event every 252 cycles) draws
37.26 mW at slow in the sign-off run of the slack, electrical, power and clocks
groups on the release 1.2 closing build. Of this, 28.97 mW is internal power,
8.24 mW switching and 0.06 mW leakage, and 13.21 mW goes to the clocks and
9.48 mW to the SRAMs. That is 34.5 mA at 1.08 V. Glitch power is left out,
because the activity comes from a simulation without cell delays.

Scan
----

Every flop is a scan flop on one of eight chains, stitched by location after
placement. No chain ends on a synchronizer's first stage and no chain is
inverted. Lengths are those that our scan shift simulation read from the
final netlist of the release 1.2 closing build, in which every chain shifted
without a mismatch.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 871
     - 135.84
     - 140.64
   * - 1
     - ``clk``
     - 871
     - 386.88
     - 391.68
   * - 2
     - ``clk``
     - 871
     - 638.40
     - 643.20
   * - 3
     - ``clk``
     - 871
     - 889.92
     - 894.72
   * - 4
     - ``clk``
     - 871
     - 1140.96
     - 1145.76
   * - 5
     - ``clk``
     - 871
     - 1392.48
     - 1397.28
   * - 6
     - ``clk``
     - 871
     - 1643.52
     - 1648.32
   * - 7
     - ``hclk``
     - 138
     - 919.68
     - 924.48

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz
(40 ns), with 30% of the period for the tester on every port. ``scan_en``
drives the test enable of every clock gate and holds the SRAMs' MEN pins
low, so shifting never writes the arrays. ``test_mode`` bypasses the reset
synchronizer, so that ``rst_n`` reaches the core flops directly. Both are 0
in functional mode, where sign-off holds them by case analysis.

The SRAMs are outside the chains. Each is tied as its datasheet asks, in
``vtx_sram``:

.. list-table::
   :header-rows: 1

   * - pins
     - tied to
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BIST_EN``, ``B_BIST_EN`` and every other BIST input
     - 0
   * - ``A_BM``, ``B_BM`` (bit masks)
     - all ones
   * - ``A_WEN``, ``A_DIN`` (port A only reads)
     - 0
   * - ``B_REN`` (port B only writes)
     - 0
   * - ``A_ADDR[7]``, ``B_ADDR[7]``
     - 0, so the upper 128 words are spare

Chip checks
-----------

The block's sign-off leaves the following to the chip:

- DRC with the SRAMs' full layout. The block's DRC read the SRAMs as black
  boxes and did not check density.
- LVS with the SRAMs' full netlists from the kit. The block's LVS also read
  them as black boxes. ``vtx.physical.v`` holds every cell with its supply
  pins.
- Density fill over the block. The block holds fill cells but no metal or
  active fill, and its obstructions cover only routing.
- Antennas across the block's edge. Each signal pin of the abstract carries
  its antenna figure from the layout: ``ANTENNAGATEAREA`` on an input, the
  gate area of every cell pin that its net reaches inside the block, and
  ``ANTENNADIFFAREA`` on an output, the diffusion area of its driver and of
  any diode on its net, on the layer of the pin. Fifteen inputs that no gate
  reads (``htrans[0]`` and ``hwdata[31:18]``) carry a gate area of 0. The
  chip's router and antenna check should read these figures, and an
  antenna check on the merged GDS is still advised.
- TopMetal2 straps over the block on the plan of `Power`_, or the drop
  analysis again for another plan.
- Flat timing of the chip with ``vtx.v`` and the SPEF of each corner, because
  the views hold no derates.

Known limitations
-----------------

Release 1.2 is signed off: its whole sign-off run, with the bench, DRC and
LVS, gave SIGNOFF PASS. The figures of this section come from the run of the
slack, electrical, power and clocks groups on the same database, whose
figures the whole run repeated. The least margins are these:

.. list-table::
   :header-rows: 1

   * - check
     - least slack
     - path
   * - setup, functional mode, slow
     - 0.159 ns
     - ``u_scan.r6_config`` to a peak list entry (``u_peak_list.g_slot[5].data[51]``)
   * - setup, functional mode, fast
     - 2.388 ns
     - ``res_ready`` to the A3 clock gate of bank 3 (``g_bank[3].u_bank.u_a3_gate``)
   * - hold, functional mode, fast
     - 0.052 ns
     - peak list ``g_slot[28].data[16]`` to the scan input of ``g_slot[14].data[16]``

No pin is over its slew, capacitance or fanout limit at any corner. Further
limits:

- The views carry no derates (see `Port timing`_), and there is no view at
  the typical corner.
- The fast SRAM Liberty of the kit is at -55 C. The block's fast corner, its
  view and sign-off use it with the standard cells at -40 C.
- The SPEF files keep the extraction's values and scale them by their
  ``*C_UNIT`` line, so a reader must honour that line.

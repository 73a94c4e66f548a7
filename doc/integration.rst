Emerson-VTX integration notes
=============================

Emerson-VTX is a flat hard macro of 1779.36 x 1373.40 um in IHP SG13G2,
placed once on the correlator chip. It takes tracks on its west edge,
returns one result per event on its east edge, and is programmed over an
AHB-Lite slave on its north edge. The core clock ``clk`` runs at 140.28 MHz
(7.128 ns) and ``hclk`` at 80 MHz, asynchronous to each other. Signals use
Metal2 to Metal5, the supply pins are TopMetal1 straps, and TopMetal2 is free
for the chip. Function, ports and registers are given in the Emerson-VTX
block specification and in the Emerson-VTX interface.

These notes describe release 1.5, a metal-only fix of release 1.4. It adds
bit 2 of ``STATUS``, ``EMPTY``, which is set once for each result with a
vertex count of zero, and ``ID`` reads 0x5654_5802 where releases 1.0 to 1.4
read 0x5654_5801 (Emerson-VTX interface, section Registers). The fix was made
on release 1.4's routed database with that release's spare cells. Every cell
keeps its master, place and orientation, fill included, and the pins, pin
order and outline are those of release 1.4. The chip can therefore take
release 1.5 as a revision of the metal and via masks alone (block
specification, section Release 1.5 metal fix).

Every figure below was measured on the release 1.5 build (the ECO of
``eco/status_fix.tcl`` on release 1.4's database, hand-off and sign-off runs
of that build):

- pin positions and supply straps from the abstract of the build's hand-off
  run
- clock tree paths and port timing from the views and the timing reports of
  that hand-off run
- mean arrivals, port windows, sign-off's skew, power, static IR drop and the
  least slacks from the whole sign-off run of the fix's own configuration on
  that build
- clock depth, insertion delay and sinks from our own clock check on the
  build's final database
- slack of the new paths from the fix's own report on that database
- scan chain lengths counted from the build's netlist

The closing build of release 1.5 (run record *Run 24: release 1.5, a
metal-only fix on the spare cells*) gave a fixed database byte for byte equal
to that build's, and equal sign-off figures. Where a figure is
said below to be unchanged from release 1.4, it was read on release 1.5 and
compared with the figure of run record *Run 23: release 1.4, spare cells and
the bench*, or with release 1.4's committed views.

Release 1.0 (commit 7159229) is the closing build of run record *Closing run
with the clock trunk*. Release 1.1 changed only the class 3 kernel taps, by an
ECO on that database. Releases 1.2 to 1.4 are rebuilds for area, power and
spare cells, with the function of release 1.1 (Emerson-VTX release notes).
Releases 1.0 to 1.4 are signed off, release 1.4 at commit 41f57b9. The release 1.1 abstract, committed in
``views/release_1.1``, is the reference for the pins, supply shapes and size
of every later abstract.

For the integrator, release 1.5 differs from release 1.4 in these points:

- ``ID`` and ``STATUS`` read as above. Software can tell the two releases
  apart by the low byte of ``ID``.
- Five spare flops now take a clock, four on ``clk`` and one on ``hclk``.
  The clock tree's cells and places are unchanged.
- The setup times of 13 AHB inputs grew by up to 0.68 ns at slow (see `Port
  timing`_). Every other arc of the views is within 0.09 ns of release 1.4's.
- The five new flops are off the scan chains, and the chains are those of
  release 1.4 (see `Scan`_).

Views
-----

``make eco-handoff`` builds every view of release 1.5 from the fix's final
routed database, in ``build/handoff-eco``. ``make eco-views`` copies the
LEF and both Liberty views into ``views/release_1.5``, where the rebuilt
check of the fix's sign-off configuration holds them equal to a new build.
The views of release 1.4 stay in ``views/``, as ``make handoff`` builds them
from release 1.4's database.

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

The port check of the hand-off run of the release 1.5 build passed. It holds
the LEF, both Liberty views and the netlist to the same 29 ports (165 bits)
with the same directions and widths, and VDD and VSS as supply pins of the
LEF and both views. It also found the abstract's 167 pins, 177 supply shapes
among them, and its size of 1779.36 x 1373.40 um equal to those of the
release 1.1 abstract, and every signal pin with its antenna figure. The
release 1.5 abstract is byte for byte the abstract of release 1.4, antenna
figures included. The Liberty views, the netlists, the SPEF and the GDS
differ from release 1.4's.

Pins
----

Pins are 0.20 x 0.72 um rectangles at the die edge, on Metal3 on the west and
east edges and on Metal2 on the north and south edges. Positions are pin
centres, measured from the die's lower left corner. From release 1.2 on, the
pin stage places every pin from a table written from the release 1.1
abstract (``flow/pin_table.tcl``). Release 1.5 moves no pin, and sign-off's
frozen check found 0 changes of pins and pin order against release 1.4. The
positions below were read from the abstract of the release 1.5 build.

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

The views' figures come from the hand-off run of the release 1.5 build, and
the mean arrivals from its sign-off run.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest and latest register, rising (views)
     - mean arrival (sign-off)
   * - ``clk``
     - slow
     - 1.675 to 2.087 ns
     - 1.988 ns
   * - ``clk``
     - fast
     - 0.776 to 0.969 ns
     - 0.909 ns
   * - ``hclk``
     - slow
     - 0.620 to 0.832 ns
     - 0.844 ns
   * - ``hclk``
     - fast
     - 0.264 to 0.356 ns
     - 0.357 ns

In the same sign-off run, registers on port paths lie within 249 ps of the
mean of ``clk`` and 192 ps of that of ``hclk`` at slow, and within 104 ps and
83 ps at fast, against the specification's 500 ps. Sign-off's skew figure is
0.412 ns. Its worst clock slew, 83 ps at typical against a limit of 150 ps,
is at the clock pin of the fix's toggle flop (``spare_c31_sdfrbpq_1``).

Our own clock check reads the final database of the release 1.5 build at
slow with the functional constraints, so its arrivals are late ones, with the
port's driver and the 5% derate. Its results:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
     - specification's limit for ``clk``
   * - sinks and their depth
     - 6,125, every one at 12 gate and buffer levels
     - 139, at 4 and 5 levels
     - equal depth
   * - insertion delay
     - 1.819 to 2.251 ns, mean 2.087 ns
     - at most 0.907 ns
     - 2.7 ns
   * - spread of insertion
     - 0.432 ns
     -
     - 0.6 ns
   * - skew between launching and capturing registers
     - 0.491 ns
     - 0.223 ns
     - 0.6 ns
   * - registers on port paths, furthest from the mean
     - 0.261 ns, 116 registers with 16 SRAM clock pins
     -
     - 0.5 ns

Insertion, spread, skew, depth and port window are those of release 1.4
(run record *Run 23: release 1.4, spare cells and the bench*, section Before
and after). The sink counts include the five flops of the fix. Each joins a
leaf of a gated clock that had room for one more sink, so it sits at the same
depth as its neighbours. The check found 211 of the 216 spare clock pins
tied and these five on a clock. Against release 1.4's committed views, the
``clk`` tree paths of the views are unchanged within 0.1 ps, and the ``hclk``
tree paths grew by 5 ps at most.

Each reset may be asserted alone, and the other domain keeps running
(Emerson-VTX interface, section Resets):

- ``rst_n`` alone resets the core domain. Events in flight are lost without a
  result, both event buffers are cleared in 128 cycles, and ``trk_ready`` and
  ``res_valid`` stay low until the sweep ends. The AHB slave keeps its
  registers, the three sticky flags among them, and keeps answering.
  ``rst_n`` is asserted asynchronously and released through the two flops of
  ``vtx_reset_sync`` on ``clk``, so the chip may release it at any time while
  ``clk`` runs. Its paths are bounded by one core period from the port with
  clock latency ignored, and have no hold relation. The views carry it as a
  setup arc to ``clk`` (-1.148 ns at slow), and the chip's constraints should
  give it the same bound of one core period instead.
- ``hresetn`` alone returns the registers to their reset values, ``EMPTY``
  among them, and no transfer is taken while it is low. On release the AHB
  side sends one update, and the core takes the reset values at the next scan
  that starts after it. ``hresetn`` is the asynchronous reset of the ``hclk``
  registers of ``vtx_regs`` with no synchronizer, because one would lose a
  transfer in the first cycle after release. Its release must therefore come
  from an ``hclk`` register of the AHB system and meet the north budget of
  5.6 ns. The views carry it as setup and hold arcs to ``hclk`` (1.220 and
  0.139 ns at slow).

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by ``sg13g2_buf_4`` and outputs load 10 fF. Every input but
``res_ready`` and the resets goes straight to a register, and every output
comes from a register. ``res_ready`` feeds the stall, which reaches every
clock-gate enable and the MEN, REN and WEN pins of the eight SRAMs.

The figures are from the hand-off run of the release 1.5 build.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - setup, hold or clock to output (views, slow)
     - same (views, fast)
     - least port slack with derates (slow, fast)
   * - track input
     - 2.85 ns in
     - setup at most 0.726 ns, hold at most 1.347 ns
     - 0.140 ns, 0.639 ns
     - setup 1.056 and 2.890 ns, hold 0.390 and 0.128 ns
   * - ``trk_ready``
     - 2.85 ns out
     - 2.526 to 2.569 ns
     - 1.106 to 1.120 ns
     - max 3.458 and 3.846 ns, min 0.461 and 0.137 ns
   * - result output
     - 3.55 ns out
     - 2.194 to 2.806 ns
     - 0.994 to 1.250 ns
     - max 2.509 and 3.010 ns, min 0.145 and 0.031 ns
   * - ``res_ready``
     - 3.2 ns in
     - setup 1.133 ns, hold 0.749 ns
     - 0.293 ns, 0.421 ns
     - setup 0.327 and 2.393 ns, hold 0.957 and 0.321 ns
   * - AHB inputs
     - 5.6 ns in
     - setup at most 2.577 ns, hold at most 0.310 ns
     - 0.904 ns, 0.143 ns
     - setup 2.867 and 5.168 ns, hold 0.384 and 0.122 ns
   * - AHB outputs
     - 5.6 ns out
     - 1.392 to 1.721 ns
     - 0.576 to 0.700 ns
     - max 5.598 and 6.160 ns, min 0.471 and 0.158 ns

Setup and hold are against an ideal edge at the clock pin and hold no
uncertainty. The port slacks are the block's flat timing with the boundary
constraints and the mode's derates, without drivers. Every port meets its
budget at both corners. The least setup slack of any port is that of
``res_ready`` at slow, and the least hold slack that of the result outputs at
fast (``res_z0[8]``). Sign-off, which also drives the inputs, finds the
block's worst setup path at fast from ``res_ready``, while its worst at slow
lies inside the block (see `Known limitations`_).

Against release 1.4's committed views, 13 AHB inputs take longer to set up:
``haddr[7:2]``, ``hsel``, ``hready``, ``htrans[1]``, ``hwrite`` and
``hwdata[2:0]``, by 515 to 679 ps at slow and 156 to 214 ps at fast. Their
paths to ``hrdata[0]`` to ``hrdata[2]`` now pass the spare gates of the fix,
and ``hwdata[2]`` also reaches ``EMPTY``. The largest of them, ``htrans[1]``
at 2.577 ns, still leaves 2.867 ns of slack at slow with derates. Every
other arc is within 84 ps of release 1.4's at slow and 28 ps at fast. The
largest of these changes are a hold time of ``hwdata[2]`` that fell by 84 ps
and the clock to output of ``res_weight`` bits 0, 1, 16 and 17, which rose
by 69 to 73 ps at slow. What moved those four outputs was not traced.

The Liberty views model only the paths between ports and registers. The
eight SRAMs are inside the block, no SRAM pin reaches its edge, and their
paths appear in no arc. Inside the block they were timed as black boxes by
the kit's Liberty. The views hold the functional mode alone, with
``scan_en`` and ``test_mode`` at 0, so those two pins have no arc and the
shift mode is timed by its constraints only.

Each view was timed against the block at its corner in the hand-off run.
Without derates, every setup and hold time and every clock to output time of
the views agrees with the block's flat timing within 0.9 ps at slow and
0.8 ps at fast, the most at ``hrdata[0]`` and ``hrdata[1]``. The views hold
no derates, because the timing model leaves them out:

- With the chip's 5% derates on the block instance, clock to output agrees
  within 1 ps.
- Setup and hold times of the inputs then come out smaller than the block's
  own timing with derates, by up to 199 ps of setup (``trk_valid``) and
  143 ps of hold (``scan_in[0]``) at slow, and 83 ps of setup (``trk_valid``)
  and 72 ps of hold (``res_ready``) at fast. The chip must keep that margin
  on its paths into the block, or hold its launch to the port budgets of the
  boundary constraints, which sign-off checks with derates.

The boundary constraints, ``vtx_func.CORNER.sdc`` and ``vtx_shift.CORNER.sdc``,
are each mode as sign-off reads it with the port delays moved to the clock
ports. Each delay that counts from a register's clock arrival gets that
arrival at the corner added (inputs) or taken off (outputs), late for
``-max`` and early for ``-min``. The track input's 2.85 ns, for example,
reads 4.938 ns from the ``clk`` edge at slow and 3.805 ns at fast.

Power
-----

VDD and VSS are 4 um TopMetal1 straps that run the whole height of the die
at a 60 um pitch, and are the block's supply pins. VDD straps are centred at
x = 50.08 + 60k um (29 straps, up to 1730.08 um) and VSS straps at
x = 20.08 + 60k um (30 straps, up to 1760.08 um), as read from the abstract
of the release 1.5 build. The standard-cell rails on Metal1 join them, and
Metal5 straps over each SRAM join its Metal4 supply pins to them.
``VDDARRAY!`` joins VDD. The fix changed no supply shape.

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
     - 0.492 mV (0.046%)
     - 2.954% (31.9 mV of 32.4 mV)
   * - VSS
     - 0.505 mV (0.047%)
     - 2.953% (31.9 mV of 32.4 mV)

The drops come from the ``ir`` group of the whole sign-off run of the release
1.5 build. The two levels' drops add, so the chip's own drop to its
TopMetal2 straps above the block must stay within what is left.

The workload run (``+test=workload``, one event every 252 cycles) draws
30.749 mW at slow in the same sign-off run. Of this, 23.40 mW is internal
power, 7.30 mW switching and 0.05 mW leakage. By group, 8.16 mW goes to the
clock network, 9.75 mW to the registers, 9.48 mW to the SRAMs and 3.35 mW to
the logic. That is 28.5 mA at 1.08 V. Release 1.4 drew 30.751 mW (run record
*Run 23: release 1.4, spare cells and the bench*). Glitch power is left out,
because the activity comes from a simulation without cell delays.

Scan
----

Every functional flop is a scan flop on one of eight chains, stitched by
location after placement. No chain ends on a synchronizer's first stage and
no chain is inverted. Release 1.5 leaves the chains as release 1.4 has them.
We counted the lengths below by tracing each chain from ``scan_in`` to
``scan_out`` in the netlist of the release 1.5 build, and found every chain,
flop for flop and in the same order, as in release 1.4's netlist as make
rebuilds it. The tester's chain order and lengths therefore stay those of
release 1.4. Expected capture values must come from the release 1.5 netlist,
because the logic in front of some chained flops (``hrdata[0]`` to
``hrdata[2]`` among them) changed.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 872
     - 135.84
     - 140.64
   * - 1
     - ``clk``
     - 872
     - 386.88
     - 391.68
   * - 2
     - ``clk``
     - 872
     - 638.40
     - 643.20
   * - 3
     - ``clk``
     - 872
     - 889.92
     - 894.72
   * - 4
     - ``clk``
     - 872
     - 1140.96
     - 1145.76
   * - 5
     - ``clk``
     - 872
     - 1392.48
     - 1397.28
   * - 6
     - ``clk``
     - 873
     - 1643.52
     - 1648.32
   * - 7
     - ``hclk``
     - 138
     - 919.68
     - 924.48

The chains hold 6,243 flops. The netlist has 6,387 scan flops, and the other
144 are the spare flops of release 1.4, five of which the fix took. Those five
keep their scan enable and scan input on their clusters' low ties, so they
are on no chain (block specification, section Release 1.5 metal fix, Scan).
The ``EMPTY`` logic and the new terms of ``hrdata[0]`` to ``hrdata[2]`` and
of ``status_launch`` therefore have no scan coverage of their own. A fault
there is seen by scan only where it reaches a scan flop.

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz
(40 ns), with 30% of the period for the tester on every port. ``scan_en``
drives the test enable of every clock gate and holds the SRAMs' MEN pins
low, so shifting never writes the arrays. ``test_mode`` bypasses the reset
synchronizer, so that ``rst_n`` reaches the core flops directly. Both are 0
in functional mode, where sign-off holds them by case analysis. The five new
flops hold their reset or their tie in shift, and ``scan_en`` opens their
gates with the rest.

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
  any diode on its net, on the layer of the pin. In the release 1.5
  abstract, fifteen inputs that no gate reads (``htrans[0]`` and
  ``hwdata[31:18]``) carry a gate area of 0. The chip's router and antenna
  check should read these figures, and an antenna check on the merged GDS is
  still advised.
- TopMetal2 straps over the block on the plan of `Power`_, or the drop
  analysis again for another plan.
- Flat timing of the chip with ``vtx.v`` and the SPEF of each corner, because
  the views hold no derates.
- For a metal revision of a chip that holds release 1.4, every metal and via
  layer of the block from the release 1.5 GDS. The base layers are those of
  release 1.4.

Known limitations
-----------------

Release 1.5 is not signed off yet. The whole sign-off run of the release
1.5 build, with the fix's own configuration, passed 31 groups, among them the
bench with its status run, equivalence with the patched RTL synthesized
again, crossings with the held ``EMPTY`` flag as a qualified crossing, DRC,
LVS and all 11 goals. It failed only the record group, because the fix's
configuration has no row yet in the project's record of sign-off figures,
which a run with ``--record`` writes. Its frozen check found 0 cells added,
removed, resized or moved and 79 nets routed again, against a goal of at
most 366, with the base layers, pins, pin order, outline, ports and clock
tree kept. The least margins of that run are these:

.. list-table::
   :header-rows: 1

   * - check
     - least slack
     - path
   * - setup, functional mode, slow
     - 0.326 ns
     - ``u_scan.r4_slot_odd[2]`` to ``u_scan.r5_segment_minimum[53]``
   * - setup, functional mode, fast
     - 2.403 ns
     - ``res_ready`` to the ``trk_ready`` flop (``u_input.trk_ready``)
   * - hold, functional mode, fast
     - 0.050 ns
     - ``u_output.res_z0[8]`` to the port ``res_z0[8]``
   * - hold inside the block, functional mode, fast
     - 0.055 ns
     - peak list ``g_slot[3].data[20]`` to the scan input of ``g_slot[17].data[20]``

Setup in functional mode is 0.326, 1.672 and 2.403 ns at slow, typical and
fast, and in shift mode 3.698, 5.031 and 5.803 ns, as in release 1.4. Hold
in both modes is at least 0.050 ns, at fast. No pin is over its slew,
capacitance or fanout limit at any corner in either mode. The paths through
the fix have at least 4.017 ns of setup slack at slow and 0.205 ns of hold
slack at fast, and none of its 73 rewired nets is over a slew, capacitance or
fanout limit (the fix's own report on the release 1.5 build). Our hold-share,
utilization and spare checks passed on the same build, with 0.37% of the cell
area in hold buffers, 35,541 standard cells besides the 1,800 spare and spare
tie cells, and the 29 spares that the fix took in use. Further limits:

- The five flops of the fix are off the scan chains (see `Scan`_).
- No result of our scan shift simulation, four-state simulation, random
  start or floorplan check on the release 1.5 build is given here, so the
  chain lengths rest on the netlist alone (see `Scan`_). Power by clock gate,
  SRAM port and tree level (``make power-activity``) was not measured on
  release 1.5.
- The views carry no derates (see `Port timing`_), and there is no view at
  the typical corner.
- The fast SRAM Liberty of the kit is at -55 C. The block's fast corner, its
  view and sign-off use it with the standard cells at -40 C.
- The SPEF files keep the extraction's values and scale them by their
  ``*C_UNIT`` line, so a reader must honour that line.

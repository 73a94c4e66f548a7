Emerson-VTX integration notes
=============================

Emerson-VTX is a flat hard macro of 1779.36 x 1373.40 um in IHP SG13G2,
placed once on the correlator chip. It takes tracks on its west edge,
returns one result per event on its east edge, and is programmed over an
AHB-Lite slave on its north edge. One layout is signed off at two speed
grades of the core clock ``clk``, 140.28 MHz (7.128 ns) and 160.32 MHz
(6.237 ns). ``hclk`` runs at 80 MHz at both grades, asynchronous to ``clk``.
Signals use Metal2 to Metal5, the supply pins are TopMetal1 straps, and
TopMetal2 is free for the chip. Function, ports and registers are given in
the Emerson-VTX block specification and in the Emerson-VTX interface.

These notes describe release 2.0, a build of every layer with the function of
release 1.5. At either grade the block behaves at every port as release 1.5
does, cycle for cycle (block specification, section Speed grades). ``STATUS``
bit ``EMPTY`` and the ``ID`` value 0x5654_5802 are now part of the RTL, and
the five status flops behind ``EMPTY`` are ordinary scan flops on the chains.
The outline, pins and supply shapes are those of the release 1.1 abstract, as
in every release since, so the chip can place either grade in the same slot.

Every figure below was measured on the release 2.0 build (run record 25),
except those named as release 1.5's:

- pin positions, supply straps and antenna figures from the abstract of the
  build's hand-off run
- the views' arcs and clock tree paths, and the port slacks at 160.32 MHz,
  from the timing reports of that hand-off run
- the port slacks at 140.28 MHz from our own timing of the build's final
  database with the hand-off run's 140.28 MHz boundary constraints
- mean arrivals, port windows, sign-off's skew, the least slacks, power and
  static IR drop from the sign-off runs of both grades on that build,
  ``signoff/vtx.toml`` at 140.28 MHz and ``signoff/vtx_160.toml`` at
  160.32 MHz
- clock depth, insertion delay and sinks from our own clock check on the
  build's final database
- scan chain lengths from our scan shift simulation of the build's netlist

The release's closing build ran the same flow in a clean checkout and gave
this database byte for byte, with equal sign-off figures.

Release 1.0 (commit 7159229) is the closing build of run record *Closing run
with the clock trunk*. Release 1.1 changed only the class 3 kernel taps, by an
ECO on that database. Releases 1.2 to 1.4 are rebuilds for area, power and
spare cells, with the function of release 1.1, and release 1.5 (commit
ad11dbe) added ``EMPTY`` and the new ``ID`` as a metal fix on release 1.4's
spare cells (Emerson-VTX release notes). The release 1.1 abstract, committed
in ``views/release_1.1``, is the reference for the pins, supply shapes and
size of every later abstract.

For the integrator, release 2.0 differs from release 1.5 in these points:

- Every mask is new, the base layers included. A chip that holds release 1.5
  must take the whole release 2.0 GDS, since this is not a metal revision.
- ``ID`` still reads 0x5654_5802, because the register map and the function
  are those of release 1.5. Software cannot tell the two releases apart.
- The chip may run ``clk`` at 160.32 MHz, with the tighter core-clock port
  budgets of that grade (see `Port timing`_). At 140.28 MHz the budgets are
  those of release 1.5.
- Every arc of the views is new. The abstract differs from release 1.5's in
  antenna figures alone.
- The chains carry the five status flops and have new lengths, so the
  tester's patterns must be generated again (see `Scan`_).

Views
-----

``make handoff`` builds every view from the final routed database, in
``build/handoff``. The flow builds at 160.32 MHz (``flow/grade.mk``), and the
hand-off run writes the boundary constraints of the 140.28 MHz grade beside
those of the build's grade. ``make views`` copies the LEF and both Liberty
views into ``views/``, where sign-off's rebuilt check holds them equal to a
new build. The views of releases 1.4 and 1.5 stay in ``views/release_1.4``
and ``views/release_1.5``.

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
     - the functional mode at each corner, one corner per session, for both
       grades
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
   * - constraints, 160.32 MHz
     - ``vtx_func.CORNER.sdc``, ``vtx_shift.CORNER.sdc``
     - each mode as sign-off reads it at that grade, with every port delay
       counted from the clock port (see `Port timing`_)
   * - constraints, 140.28 MHz
     - ``vtx_func_140.CORNER.sdc``, ``vtx_shift_140.CORNER.sdc``
     - the same at 140.28 MHz

One Liberty view at each corner serves both grades, because its arcs count
from the clock pin and carry neither the period nor a port budget. The
grades' shift constraints differ only in the bound of one core period on
the crossings and on ``rst_n``.

The port check of the hand-off run passed. It holds the LEF, both Liberty
views and the netlist to the same 29 ports (165 bits) with the same
directions and widths, and VDD and VSS as supply pins of the LEF and both
views. It also found the abstract's 167 pins, 177 supply shapes among them,
and its size of 1779.36 x 1373.40 um equal to those of the release 1.1
abstract, and every signal pin with its antenna figure. Against the release
1.5 abstract only antenna figures changed. The Liberty views, the netlists,
the SPEF and the GDS are new.

Pins
----

Pins are 0.20 x 0.72 um rectangles at the die edge, on Metal3 on the west and
east edges and on Metal2 on the north and south edges. Positions are pin
centres, measured from the die's lower left corner. From release 1.2 on, the
pin stage places every pin from a table written from the release 1.1
abstract (``flow/pin_table.tcl``). The positions below were read from the
abstract of the release 2.0 build.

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

The clock tree is the same at both grades, and so are the figures of this
section. The views' figures come from the hand-off run of the release 2.0
build, and the mean arrivals from its sign-off runs.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest and latest register, rising (views)
     - mean arrival (sign-off)
   * - ``clk``
     - slow
     - 1.685 to 2.096 ns
     - 1.997 ns
   * - ``clk``
     - fast
     - 0.786 to 0.973 ns
     - 0.915 ns
   * - ``hclk``
     - slow
     - 0.634 to 0.817 ns
     - 0.832 ns
   * - ``hclk``
     - fast
     - 0.268 to 0.352 ns
     - 0.354 ns

Both sign-off runs give the same clock figures. Registers on port paths lie
within 254 ps of the mean of ``clk`` and 167 ps of that of ``hclk`` at slow,
and within 110 ps and 76 ps at fast, against the specification's 500 ps.
Sign-off's skew figure is 0.410 ns. Its worst clock slew, 81 ps at typical
against a limit of 150 ps, is at the clock pin of ``u_kernel.req_last``.

Our own clock check reads the final database of the release 2.0 build at
slow with the functional constraints, so its arrivals are late ones, with the
port's driver and the 5% derate. Its results:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``hclk``
     - specification's limit for ``clk``
   * - sinks and their depth
     - 6,152, every one at 12 gate and buffer levels
     - 139, at 4 and 5 levels
     - equal depth
   * - insertion delay
     - 1.829 to 2.260 ns, mean 2.096 ns
     - at most 0.890 ns
     - 2.7 ns
   * - spread of insertion
     - 0.431 ns
     -
     - 0.6 ns
   * - skew between launching and capturing registers
     - 0.382 ns
     - 0.192 ns
     - 0.6 ns
   * - registers on port paths, furthest from the mean
     - 0.267 ns, 116 registers with 16 SRAM clock pins
     -
     - 0.5 ns

In release 1.5 the same check gave an insertion delay of 1.819 to 2.251 ns,
a spread of 0.432 ns, a skew of 0.491 ns and a port window of 0.261 ns, with
6,125 sinks on ``clk``. The five status flops now sit on leaves of the tree
like any other register. The check found all 297 spare clock pins of the 99
spare clusters tied.

Each reset may be asserted alone, and the other domain keeps running
(Emerson-VTX interface, section Resets):

- ``rst_n`` alone resets the core domain. Events in flight are lost without a
  result, both event buffers are cleared in 128 cycles, and ``trk_ready`` and
  ``res_valid`` stay low until the sweep ends. The AHB slave keeps its
  registers, the three sticky flags among them, and keeps answering.
  ``rst_n`` is asserted asynchronously and released through the two flops of
  ``vtx_reset_sync`` on ``clk``, so the chip may release it at any time while
  ``clk`` runs. Its paths are bounded by one core period of the grade from
  the port with clock latency ignored, and have no hold relation. The views
  carry it as a setup arc to ``clk`` (-1.069 ns at slow), and the chip's
  constraints should give it the same bound of one core period instead.
- ``hresetn`` alone returns the registers to their reset values, ``EMPTY``
  among them, and no transfer is taken while it is low. On release the AHB
  side sends one update, and the core takes the reset values at the next scan
  that starts after it. ``hresetn`` is the asynchronous reset of the ``hclk``
  registers of ``vtx_regs`` with no synchronizer, because one would lose a
  transfer in the first cycle after release. Its release must therefore come
  from an ``hclk`` register of the AHB system and meet the north budget of
  5.6 ns. The views carry it as setup and hold arcs to ``hclk`` (1.223 and
  0.303 ns at slow).

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by ``sg13g2_buf_4`` and outputs load 10 fF. Every input but
``res_ready`` and the resets goes straight to a register, and every output
comes from a register. ``res_ready`` feeds the stall, which reaches every
clock-gate enable and the MEN, REN and WEN pins of the eight SRAMs. The
budgets of the core clock depend on the grade (block specification, section
Speed grades):

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - 140.28 MHz
     - 160.32 MHz
   * - track input in, ``trk_ready`` out
     - ``clk``
     - 2.85 ns
     - 2.50 ns
   * - ``res_ready`` in
     - ``clk``
     - 3.2 ns
     - 2.80 ns
   * - result outputs
     - ``clk``
     - 3.55 ns
     - 3.11 ns
   * - AHB-Lite in and out, ``hresetn`` release included
     - ``hclk``
     - 5.6 ns
     - 5.6 ns
   * - crossings and ``rst_n``, ``set_max_delay``
     -
     - 7.128 ns
     - 6.237 ns

The views' setup, hold and clock to output times below are from the hand-off
run of the release 2.0 build and apply at both grades.

.. list-table::
   :header-rows: 1

   * - interface
     - setup, hold or clock to output (views, slow)
     - same (views, fast)
   * - track input
     - setup at most 0.396 ns, hold at most 1.373 ns
     - 0.020 ns, 0.650 ns
   * - ``trk_ready``
     - 2.776 to 2.826 ns
     - 1.195 to 1.213 ns
   * - result output
     - 2.235 to 2.355 ns
     - 1.010 to 1.049 ns
   * - ``res_ready``
     - setup 0.853 ns, hold 0.806 ns
     - 0.278 ns, 0.423 ns
   * - AHB inputs
     - setup at most 1.947 ns, hold at most 0.336 ns
     - 0.697 ns, 0.164 ns
   * - AHB outputs
     - 1.357 to 1.607 ns
     - 0.567 to 0.665 ns

Setup and hold are against an ideal edge at the clock pin and hold no
uncertainty. Against release 1.5's views at slow, the largest setup time
fell at every input interface (``res_ready`` from 1.133 to 0.853 ns, the
track input from 0.726 to 0.396 ns), the latest result output fell from
2.806 to 2.355 ns, and ``trk_ready`` rose from 2.569 to 2.826 ns.

The port slacks are the block's flat timing with the boundary constraints
and the mode's derates, without drivers. At 160.32 MHz they come from the
block timing of the hand-off run of the release 2.0 build:

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - least port slack with derates, slow
     - same, fast
   * - track input
     - 2.50 ns in
     - setup 0.851 ns, hold 0.371 ns
     - setup 2.467 ns, hold 0.123 ns
   * - ``trk_ready``
     - 2.50 ns out
     - max 2.655 ns, min 0.690 ns
     - max 3.214 ns, min 0.216 ns
   * - result output
     - 3.11 ns out
     - max 2.540 ns, min 0.176 ns
     - max 2.777 ns, min 0.040 ns
   * - ``res_ready``
     - 2.80 ns in
     - setup 0.132 ns, hold 0.883 ns
     - setup 1.922 ns, hold 0.326 ns
   * - AHB inputs
     - 5.6 ns in
     - setup 3.539 ns, hold 0.351 ns
     - setup 5.389 ns, hold 0.100 ns
   * - AHB outputs
     - 5.6 ns out
     - max 5.705 ns, min 0.449 ns
     - max 6.194 ns, min 0.152 ns

The hand-off run times the 160.32 MHz grade only. For 140.28 MHz we timed
the final database of the release 2.0 build in our own OpenROAD session, in
the hand-off run's way: the kit's standard-cell and SRAM Liberty of the
corner, the database, the hand-off run's ``vtx_func_140.CORNER.sdc`` without
its driving cells, then the SPEF of the corner. Given the hand-off run's
own 160.32 MHz constraints, the same session reproduced every figure of the
table above.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - least port slack with derates, slow
     - same, fast
   * - track input
     - 2.85 ns in
     - setup 1.391 ns, hold 0.371 ns
     - setup 3.008 ns, hold 0.123 ns
   * - ``trk_ready``
     - 2.85 ns out
     - max 3.196 ns, min 0.690 ns
     - max 3.755 ns, min 0.216 ns
   * - result output
     - 3.55 ns out
     - max 2.991 ns, min 0.176 ns
     - max 3.228 ns, min 0.040 ns
   * - ``res_ready``
     - 3.2 ns in
     - setup 0.623 ns, hold 0.883 ns
     - setup 2.413 ns, hold 0.326 ns
   * - AHB inputs
     - 5.6 ns in
     - setup 3.539 ns, hold 0.351 ns
     - setup 5.389 ns, hold 0.100 ns
   * - AHB outputs
     - 5.6 ns out
     - max 5.705 ns, min 0.449 ns
     - max 6.194 ns, min 0.152 ns

Every port meets its budget at both corners at both grades. Each core-clock
setup slack is larger at 140.28 MHz by the period's 0.891 ns less the
tightening of the budget, and hold and the AHB slacks do not depend on the
grade. The least setup slack of any port is that of ``res_ready`` at slow,
into the enable of the scan unit's compare gate (``u_scan.compare_gate``).
The least hold slack is that of the result outputs at fast
(``res_weight[17]``), and the least on an input is the release of
``hresetn`` at fast. With the driving cells of the constraints kept, the
same session agrees with sign-off's timing of ``signoff/vtx.toml`` within
1 ps in every setup and clock to output slack, and gives ``res_ready``
+0.621 ns of setup at slow.

The Liberty views model only the paths between ports and registers. The
eight SRAMs are inside the block, no SRAM pin reaches its edge, and their
paths appear in no arc. Inside the block they were timed as black boxes by
the kit's Liberty. The views hold the functional mode alone, with
``scan_en`` and ``test_mode`` at 0, so those two pins have no arc and the
shift mode is timed by its constraints only.

Each view was timed against the block at its corner in the hand-off run.
Without derates, every setup and hold time and every clock to output time of
the views agrees with the block's flat timing within 0.8 ps at slow and
0.9 ps at fast, the most at ``hrdata[2]`` and ``hrdata[6]``. The views hold
no derates, because the timing model leaves them out:

- With the chip's 5% derates on the block instance, clock to output agrees
  within 0.9 ps.
- Setup and hold times of the inputs then come out smaller than the block's
  own timing with derates, by up to 184 ps of setup (``trk_valid``) and
  157 ps of hold (``res_ready``) at slow, and 78 ps of setup (``trk_valid``)
  and 71 ps of hold (``res_ready``) at fast. The chip must keep that margin
  on its paths into the block, or hold its launch to the port budgets of the
  boundary constraints, which sign-off checks with derates.

The boundary constraints are each mode as sign-off reads it at the grade,
with the port delays moved to the clock ports. Each delay that counts from a
register's clock arrival gets that arrival at the corner added (inputs) or
taken off (outputs), late for ``-max`` and early for ``-min``. The track
input's 2.50 ns at 160.32 MHz, for example, reads 4.596 ns from the ``clk``
edge at slow and 3.461 ns at fast, and its 2.85 ns at 140.28 MHz reads
4.946 ns and 3.811 ns.

Power
-----

VDD and VSS are 4 um TopMetal1 straps that run the whole height of the die
at a 60 um pitch, and are the block's supply pins. VDD straps are centred at
x = 50.08 + 60k um (29 straps, up to 1730.08 um) and VSS straps at
x = 20.08 + 60k um (30 straps, up to 1760.08 um), as read from the abstract
of the release 2.0 build. The standard-cell rails on Metal1 join them, and
Metal5 straps over each SRAM join its Metal4 supply pins to them.
``VDDARRAY!`` joins VDD.

The chip's TopMetal2 straps are expected to run east to west in VDD and VSS
pairs at a 100 um pitch, VDD centred at y = 50 + 100k um and VSS at
y = 100k um. Static IR drop was analysed with each rail fed at every crossing
of such a strap with a block strap of the same net (406 points on VDD, 390 on
VSS, listed in ``signoff/vtx.power.toml``). Another strap plan needs that
file written again by ``scripts/power_sources.py`` and the drop analysed again.

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop at slow, 140.28 MHz
     - same, 160.32 MHz
     - left of the 3% for the chip at 160.32 MHz
   * - VDD
     - 0.815 mV (0.075%)
     - 0.931 mV (0.086%)
     - 2.914% (31.5 mV of 32.4 mV)
   * - VSS
     - 0.541 mV (0.050%)
     - 0.618 mV (0.057%)
     - 2.943% (31.8 mV of 32.4 mV)

The drops come from the ``ir`` group of the sign-off runs of the release 2.0
build, with the workload's power of each grade. The two levels' drops add,
so the chip's own drop to its TopMetal2 straps above the block must stay
within what is left.

The workload run (``+test=workload``, one event every 252 cycles) gives the
power below at slow, from the ``power`` group of the same sign-off runs. Its
energy is 6.82 uJ at both grades, so the power grows with the clock
frequency. Glitch power is left out, because the activity comes from a
simulation without cell delays. Release 1.5 drew 30.749 mW at 140.28 MHz
(run record *Run 24: release 1.5, a metal-only fix on the spare cells*).

.. list-table::
   :header-rows: 1

   * - figure
     - 140.28 MHz
     - 160.32 MHz
   * - total
     - 31.214 mW
     - 35.641 mW
   * - internal, switching, leakage
     - 23.63, 7.53, 0.05 mW
     - 26.99, 8.60, 0.05 mW
   * - clock network
     - 8.39 mW
     - 9.58 mW
   * - registers
     - 9.83 mW
     - 11.22 mW
   * - SRAMs
     - 9.48 mW
     - 10.82 mW
   * - logic
     - 3.52 mW
     - 4.02 mW
   * - current at 1.08 V
     - 28.9 mA
     - 33.0 mA

Scan
----

Every functional flop is a scan flop on one of eight chains, stitched by
location after placement. No chain ends on a synchronizer's first stage and
no chain is inverted. The five status flops of ``EMPTY`` (``empty_toggle``,
``empty_toggle_copy``, ``empty_pending``, ``status_held_empty`` and
``empty``) are on the chains of their clocks like every other register, so
the ``EMPTY`` logic has scan coverage. The lengths below are those of our
scan shift simulation of the release 2.0 netlist, which traced each chain from
``scan_in`` to ``scan_out`` and shifted 941 bits through every chain without
a mismatch. They differ from release 1.5's, so the tester's chain lengths and
every pattern must come from the release 2.0 netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``clk``
     - 876
     - 135.84
     - 140.64
   * - 1
     - ``clk``
     - 877
     - 386.88
     - 391.68
   * - 2
     - ``clk``
     - 876
     - 638.40
     - 643.20
   * - 3
     - ``clk``
     - 877
     - 889.92
     - 894.72
   * - 4
     - ``clk``
     - 876
     - 1140.96
     - 1145.76
   * - 5
     - ``clk``
     - 877
     - 1392.48
     - 1397.28
   * - 6
     - ``clk``
     - 877
     - 1643.52
     - 1648.32
   * - 7
     - ``hclk``
     - 139
     - 919.68
     - 924.48

The chains hold 6,275 flops. The netlist has 6,473 scan flops, and the other
198 are the spare flops of the 99 spare clusters, two in each, whose inputs
are tied off the chains.

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz
(40 ns) at either grade, with 30% of the period for the tester on every
port. ``scan_en`` drives the test enable of every clock gate and holds the
SRAMs' MEN pins low, so shifting never writes the arrays. ``test_mode``
bypasses the reset synchronizer, so that ``rst_n`` reaches the core flops
directly. Both are 0 in functional mode, where sign-off holds them by case
analysis.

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
  any diode on its net, on the layer of the pin. In the release 2.0
  abstract, fifteen inputs that no gate reads (``htrans[0]`` and
  ``hwdata[31:18]``) carry a gate area of 0. The chip's router and antenna
  check should read these figures, and an antenna check on the merged GDS is
  still advised.
- TopMetal2 straps over the block on the plan of `Power`_, or the drop
  analysis again for another plan.
- Flat timing of the chip with ``vtx.v`` and the SPEF of each corner, at the
  grade that the chip runs, because the views hold no derates.
- Every layer of the block from the release 2.0 GDS. No mask of release 1.5
  can be kept.

Known limitations
-----------------

Release 2.0 is signed off at both grades on one build (run record 25). The
closing build's database is byte for byte the build measured here, and its
sign-off gave SIGNOFF PASS for both configurations, 30 groups each, among
them the bench with its status run, gate-level simulation, equivalence,
crossings, slack in both modes at every corner, clocks, electrical rules,
power, IR drop, DRC, LVS, antennas and the goals of each grade.

The bench's worst latency is 248 cycles after an event's last track, in
the latency run's second worst-case pair at ``PEAK_DEPTH`` = 32 (at most 247 at the other accepted
depths, ``make latency-depths``), and its event interval
is 252 cycles at both grades. The least margins of release 2.0's two runs
are these:

.. list-table::
   :header-rows: 1

   * - check
     - grade
     - least slack
     - path
   * - setup, functional mode, slow
     - 140.28 MHz
     - 0.621 ns
     - ``res_ready`` to the enable of ``u_scan.compare_gate``
   * - setup, functional mode, slow
     - 160.32 MHz
     - 0.058 ns
     - ``u_scan.room[2]`` to the enable of ``u_peak_list.g_slot[30].slot_gate``
   * - setup, functional mode, fast
     - 140.28 MHz
     - 2.411 ns
     - ``res_ready`` to the enable of ``u_scan.compare_gate``
   * - setup, functional mode, fast
     - 160.32 MHz
     - 1.920 ns
     - the same path
   * - hold, functional mode, fast
     - both
     - 0.050 ns
     - peak list ``g_slot[2].data[11]`` to the scan input of
       ``g_slot[20].data[11]``
   * - hold at a port, functional mode, fast
     - both
     - 0.059 ns
     - ``u_output.res_weight[17]`` to the port ``res_weight[17]``

Setup in functional mode is 0.621, 1.760 and 2.411 ns at slow, typical and
fast at 140.28 MHz, and 0.058, 1.269 and 1.920 ns at 160.32 MHz. In shift
mode the least margins are 3.057, 4.690 and 5.590 ns at 140.28 MHz and
2.166, 3.799 and 4.699 ns at 160.32 MHz, all of them the recovery of
``rst_n`` under its bound of one core period. Hold in both modes is at least
0.050 ns, at fast, at both grades. No pin is over its slew, capacitance or
fanout limit at any corner in either mode.

Our own checks passed on the release 2.0 build: the scan shift simulation,
the four-state simulation and random start (576 of 576 runs) at both
periods, and the floorplan, clock, hold-share, utilization, outline and spare
checks. Hold buffers take 0.38% of the cell area, and there are 37,011
standard cells besides the 2,475 spare and spare tie cells. Every register
lies within 139.4 um of the centre of one of the 99 spare clusters.

Further limits:

- At 160.32 MHz the SRAM read has +0.093 ns of setup at slow (bank 1,
  buffer 0, ``A_DOUT`` to ``read_data_0``), and ``res_ready`` +0.130 ns with
  drivers. Neither can be pipelined away, so no faster grade is possible with
  this memory (block specification, section Speed grades).
- Sign-off's comparison of the final netlist with the RTL proves all but 4
  of its 21,463 compare points, which rest on 20,000 random cycles
  (``u_scan.r4_slot_index[4]``, ``u_scan.r4_slot_index[8]``,
  ``u_scan.r5_index[4]`` and one more).
- Power by clock gate, SRAM port and tree level (``make power-activity``)
  was not measured on release 2.0.
- The views carry no derates (see `Port timing`_), and there is no view at
  the typical corner.
- The fast SRAM Liberty of the kit is at -55 C. The block's fast corner, its
  view and sign-off use it with the standard cells at -40 C.
- The SPEF files keep the extraction's values and scale them by their
  ``*C_UNIT`` line, so a reader must honour that line.

Second chip: the portrait derivative
------------------------------------

The second correlator chip places ``vtx_portrait``, a layout of the same
netlist in a slot of 1,373.40 x 1,779.36 um, signed off at 140.28 MHz alone.
Its ports, registers, function and cycle behaviour are those of the landscape
block, and the macro keeps the name ``vtx``. Its abstract and Liberty views
at both corners are in ``views/portrait/``, from the closing build of release
3.0 (record 9c69daf), and ``make portrait-handoff`` builds the rest of its
views in ``build/handoff-portrait``.

Pins keep the landscape's edge, layer and order along each edge
(``flow/portrait/pin_table.tcl``, block specification, Portrait derivative).

.. list-table::
   :header-rows: 1

   * - port
     - edge, layer
     - span along the edge (um, pin centres)
   * - ``trk_*`` (23)
     - west, Metal3
     - y 862.68 to 881.16, in the track gap
   * - ``res_*`` (38)
     - east, Metal3
     - y 761.46 to 1,017.66, centred on the die's middle
   * - AHB and ``hclk`` (84)
     - north, Metal2
     - x 884.16 to 1,197.12
   * - ``clk``, ``rst_n``
     - south, Metal2
     - x 37.44 and 38.40
   * - scan and test pins (18)
     - south, Metal2
     - x 323.52 to 1,305.60, the pairs of chains 0 to 6 under their
       chains, chain 7's pair (``hclk``, at the north end) at its landscape
       distance from its neighbours

The port budgets are the landscape's at 140.28 MHz: 2.85 ns for the track
inputs and ``trk_ready``, 3.2 ns for ``res_ready``, 3.55 ns for the result
outputs and 5.6 ns for the AHB port on ``hclk``, each counted from the mean
clock arrival. The derivative's views differ from the landscape's at the
track port, whose wires cross the track gap to the input unit at the gap's
east mouth with no cell on the way (design review H14). The figures below
are from the views and the hand-off of release 3.0's closing build.

.. list-table::
   :header-rows: 1

   * - interface
     - pin load, slow view (pF)
     - setup, hold or clock to output (slow)
     - same (fast)
     - least margin, setup / hold (slow; fast)
   * - track inputs
     - 0.0152 (``trk_valid``) to 0.2125 (``trk_weight``)
     - setup at most 1.132 ns, hold at most 1.319 ns
     - 0.242 ns, 0.619 ns
     - +0.777 / +0.335 ns; +2.842 / +0.112 ns
   * - ``trk_ready``
     -
     - 3.070 to 3.177 ns
     - 1.297 to 1.335 ns
     - +2.733 / +1.056 ns; +3.582 / +0.354 ns
   * - ``res_ready``
     - 0.0139
     - setup 1.282 ns, hold 0.421 ns
     - 0.385 ns, 0.300 ns
     - +0.231 / +1.188 ns; +2.323 / +0.412 ns
   * - result outputs
     -
     - 2.167 to 2.526 ns
     - 0.976 to 1.088 ns
     - +2.717 / +0.197 ns; +3.141 / +0.049 ns
   * - AHB inputs
     - at most 0.0371
     - setup at most 1.764 ns, hold at most 0.414 ns
     - 0.650 ns, 0.190 ns
     - +3.750 / +0.262 ns; +5.445 / +0.070 ns
   * - AHB outputs
     -
     - 1.283 to 1.568 ns
     - 0.539 to 0.649 ns
     - +5.730 / +0.395 ns; +6.203 / +0.132 ns

The margins are the hand-off's timing of the block with the functional
mode's derates, against the budgets above at 140.28 MHz. ``rst_n`` loads
0.0322 pF and ``scan_en`` 0.0790 pF. A driver on the second chip must be
sized for the track inputs' loads, where the landscape's are below 0.02 pF.

The supply pins are TopMetal1 straps at a 60 um pitch over the whole height
of the die, as in the landscape: VDD at x = 50.08 + 60k um (22 straps) and VSS
at x = 20.08 + 60k um (23 straps). The IR drop is analysed with the feed
points that the landscape's TopMetal2 plan gives on this die (VDD pairs
centred at y = 50 + 100k um, VSS at y = 100k um, 396 points on VDD and 391 on
VSS, ``signoff/vtx_portrait.power.toml``). The second chip's own TopMetal2
plan must be confirmed against it, and another plan needs that file written
again with ``scripts/power_sources.py --die 1373.40 1779.36``.

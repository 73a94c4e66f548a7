Run 26: release 3.0, the portrait derivative
============================================

Release 3.0 adds a second layout of release 2.0's netlist for the second
correlator chip, whose slot is the landscape die turned on its side:
1,373.40 um wide and 1,779.36 um tall (Emerson-VTX block specification,
Physical design, Portrait derivative). It is signed off at 140.28 MHz alone.
The landscape layout and its two grades stay as release 2.0 built them.

Every run below is the derivative's flow variant (``flow/portrait/``) at
6 threads, from the landscape build's synthesized netlist, timed at 7.128 ns
at the slow corner by ``make path-families`` (ideal clocks at placement,
propagated clocks and global-route estimates at global route, endpoints below
3.0 ns of slack sorted by family). Runs 1 to 5 were made in ``/work/main``
with the commit named in each heading and the change of that run in the
working tree.

Outline and the landscape kept
------------------------------

The floorplan snaps the core's lower edge to the row grid (IFP-0028). A core
given from (10.08, 10.08) started at y = 11.34 um with 464 rows, as the
landscape's always has, so ``flow/portrait/outline.mk`` starts it at 11.34 um
and keeps the planned 2,819 sites by 465 rows. The planned north band of
about 122 um left out the 10 um between the two SRAMs of each pair of banks.
As built it is 97.39 um.

The landscape's plan, macro, anchor and trunk scripts now take their places
through procedures that the derivative shares. The landscape's flow, run
again from its floorplan with them, gave a final database byte for byte
equal to release 2.0's (md5 f89d9593...), and its floorplan and placement
equal to release 2.0's as well.

First placement and global route
--------------------------------

Run 1 (1bb8a50) anchored each bank's cells in its channel as the landscape
does and left the rest to the placer.

- Placement: worst slack +0.509 ns, no endpoint below zero. The tightest
  families were the stall into the register file's flags (+0.509 ns), the
  kernel's ``k2_weight`` to ``k3_increment`` adders (+0.519 ns) and the scan's
  row loop (+0.583 ns).
- Global route: 1,109 overflows after 30 rounds (Metal2 437, Metal4 599),
  3,690,885 um of wire, worst slack -1.934 ns (``u_kernel.k1_class`` to
  ``k2_tap``).

The placement picture (``runs/portrait_run1_placement.png``) shows why. The
kernel filled the track gap and spilled into the channels of banks 1 and 2:
7,347 um2 of its registers in the gap and 6,470 um2 in bank 1's channel.
Its nets then ran north and south over the SRAMs beside the gap, where no
vertical track is free. The congestion report put 250 of the overflows over
bank 2's buffer 0 with a capacity of zero, and the rest along the gap.

.. list-table::
   :header-rows: 1

   * - family (worst slack, ns)
     - run 1, placement
     - run 1, global route
   * - stall into clock-gate enables
     - +0.730
     - +0.303
   * - stall into SRAM enables
     - +0.808
     - +0.378
   * - stall into other registers
     - +0.509
     - +0.247
   * - SRAM read
     - +1.037
     - +0.974
   * - kernel masks into the scan
     - +1.695
     - +0.261
   * - kernel requests into the channels
     - above +3.0
     - +2.924
   * - track port's registers to the kernel
     - above +3.0
     - +1.772
   * - row data from the channels to the scan
     - above +3.0
     - above +3.0
   * - scan row loop
     - +0.583
     - +0.242
   * - kernel internal
     - +0.519
     - -1.934

Floorplan changes
-----------------

Each later run kept the changes before it.

Run 2 kept the gap free of cells during the second global placement (west
of 110 um left for the input unit) and moved the cells of every net that
crossed an SRAM of the column without reaching the strip to the strip's
west edge, as the landscape moves such cells into its spine. The kernel
still sat in the channels, and the moves split its adder chains between a
channel and the strip: -6.747 ns at placement into ``k3_increment[17]``, with
484 cells moved. It was stopped after placement.

Run 3 dealt the kernel's registers, but its requests, over the strip's rows
at the gap's east mouth, 220 um wide and 160 um tall, and the input unit's
over the gap's west end by the track pins. 234 cells were moved.

- Placement: -1.547 ns from ``res_ready`` into ``u_input.trk_ready``. The next
  ``trk_ready`` is computed from the stall in the same cycle, and the input
  unit now sat 1,350 um west of the result port.
- Global route: 112 overflows, all in bank 2's channel and over its SRAMs,
  3,489,069 um of wire, worst -0.705 ns (``trk_ready``), the stall into bank
  1's SRAM enables -0.154 ns.

Run 4 moved the input unit to the gap's mouth with the kernel, so the track
port's wires cross the gap, and kept the whole gap free. The plan had put the
input unit's registers at the pins; the stall path rules that out.

- Placement: -0.481 ns into the register file's stall flag
  ``saturated_pending``, and -0.446 ns from ``k3_rotation`` into request
  registers that the placer had put in the channels, 600 um from the kernel.
- Global route: 145 overflows, again around bank 2. The nets were a request
  clock tree whose root the tree builder put in the gap, and repair buffers
  in bank 2's channel driving request registers in bank 1's.

Run 5 dealt the request registers with the kernel at the mouth, so that a
request has its full cycle from the register to its channel, as the plan
meant, and held the two stall flags by the result port. 205 cells were moved.

- Placement: -0.730 ns into ``saturated_pending``. Each flag sits behind a
  gate of the four banks' saturation flags and the stall that stands by its
  bank, so the stall went out to the banks and back to the port.
- Global route: no overflow in 6 rounds, 3,327,228 um of wire (the
  landscape's release 2.0 build: 3,471,321 um), worst slack -0.120 ns and
  TNS -0.120 ns, all of it ``saturated_pending``.

Run 6 tried the two flags just east of the kernel instead, between the banks
and the port. At placement they missed by 0.775 ns, and a bank 2 capture
gate by 0.271 ns, so the flags stayed by the result port. Run 6 was stopped
at the tree.

Run 5 went on to detailed routing, 0 violations after the router's passes,
and the ECO stage. Its first round stopped with EST-0104 in ``repair_design``:
the round had moved two bank 3 gates' clock pins to copies of their leaf
buffer and sized the copies after reading the extracted wires.
``flow/eco_clock.tcl`` now sizes the copies first and then estimates and
reads the wires again (the landscape's ECO makes no copy, so its database
is unchanged). Run again from the routed database, the rounds gave:

.. list-table::
   :header-rows: 1

   * - run 5, extracted, slow
     - routed
     - ECO round 1
     - ECO round 2
   * - setup WNS / TNS (ns)
     - -0.466 / -1.748
     - -0.249 / -0.371
     - -0.248 / -0.248
   * - hold WNS at fast (ns)
     - -0.001
     - -0.066
     - +0.050
   * - worst endpoints
     - scan row compares ``r3_rise[3]`` -0.466, ``saturated_pending``
       -0.292, bank 2 ``u_a3_gate`` -0.232
     - ``saturated_pending`` -0.249, bank 2 ``u_a3_gate`` -0.122
     - ``saturated_pending`` -0.248

The flag's path runs from ``res_ready`` through the stall tree to a gate
beside each bank's ``a3`` registers, which were dealt over the whole
channel, then to an OR of the four banks and back to the flag by the port.
Its capture clock also came 0.42 ns before the mean arrival.

Run 7 dealt each bank's registers and gates over the east 400 um of its
channel only, nearer the mouth, where the landscape keeps them within
150 um of its spine. 174 cells were moved into the strip.

- Placement: -0.267 ns into ``saturated_pending`` and -0.024 ns into a bank 2
  SRAM enable; every other family above +0.1 ns.
- Global route: no overflow in its rounds, 3,295,303 um of wire, worst slack
  +0.157 ns (peak list into the merge) and TNS 0. Every family was met.

Run 8 put the flags east of the kernel again with run 7's banks and was
stopped at placement when run 7's global route had met every family.

.. list-table::
   :header-rows: 1

   * - global route
     - run 1
     - run 3
     - run 4
     - run 5
   * - overflow
     - 1,109
     - 112
     - 145
     - 0
   * - wire length (um)
     - 3,690,885
     - 3,489,069
     - 3,532,363
     - 3,327,228
   * - worst slack (ns)
     - -1.934
     - -0.705
     - not timed
     - -0.120
   * - stall into gates / SRAM enables / registers
     - +0.303 / +0.378 / +0.247
     - -0.066 / -0.154 / -0.705
     - not timed
     - +0.142 / +0.185 / -0.120
   * - SRAM read
     - +0.974
     - +0.950
     - not timed
     - +0.936
   * - kernel masks, scan row loop
     - +0.261, +0.242
     - +0.753, +0.302
     - not timed
     - +0.826, +0.315

.. list-table::
   :header-rows: 1

   * - global route, run 7
     - worst slack (ns)
   * - overflow, wire length
     - 0, 3,295,303 um
   * - stall into gates / SRAM enables / registers
     - +0.336 / +0.405 / +0.268
   * - SRAM read
     - +1.019
   * - kernel masks, scan row loop
     - +1.602, +0.311
   * - kernel requests, track port, row data
     - each above +3.0
   * - ports
     - +0.764
   * - worst of any path
     - +0.157 (``u_peak_list.read_entry`` into ``u_merge``), TNS 0

A closing build of run 7's commit (404496e) was begun in a clean checkout and
stopped during its flows, once a reading of run 5's final database (design
review H4 to H13) showed two faults that the first committed abstract or the
clock check would carry: the scan pins were not under their chains, and the
ECO's copy of a clock leaf, standing beside its sinks in bank 3's channel and
fed from the track gap across two SRAMs, had raised the clock spread from
0.551 to 0.682 ns (limit 0.6 ns; clock check on run 5's final database: spread
0.682 ns, skew 0.654 ns, insertion 1.822 to 2.505 ns, 12 levels, port window
0.383 ns).

Run 9 (156c835) is run 7 with each chain's scan pins at the middle of the
strip that the chain covers in run 7's placement, and the ECO's clock copy
beside the driver that it copies.

- Placement: the floorplan check passes 42 of 42 items, among them
  ``scan_pins_under_chains`` 7 of 7.
- Global route: no overflow, 3,269,836 um of wire, worst slack +0.109 ns
  (peak list into the merge) and TNS 0.

.. list-table::
   :header-rows: 1

   * - global route, run 9
     - worst slack (ns)
   * - stall into gates / SRAM enables / registers
     - +0.306 / +0.542 / +0.347
   * - SRAM read
     - +0.996
   * - kernel masks, scan row loop
     - +1.269, +0.284
   * - kernel requests, track port, row data
     - each above +3.0
   * - ports
     - +0.420
   * - worst of any path
     - +0.109, TNS 0

Closure of run 9
----------------

Run 9 (156c835) went on to detailed routing (0 violations, 2,484,324 um of
wire against the landscape's 2,680,199 um) and the ECO stage, whose rounds
on the extracted wires gave:

.. list-table::
   :header-rows: 1

   * - run 9, extracted, slow / fast
     - routed
     - ECO round 1
     - ECO round 3 (kept)
   * - setup WNS / TNS at slow (ns)
     - +0.145 / 0
     - +0.238 / 0
     - +0.238 / 0
   * - hold WNS at fast (ns)
     - +0.022
     - +0.057
     - +0.057
   * - slew, fanout violations
     - 22, 5
     - 9, 1
     - 0, 1

On its final database (``make portrait-path-families`` style tables with the
final SPEF at slow) every family is met: stall into gates +0.367 ns, into
SRAM enables +0.240 ns (bank 2), into registers +0.348 ns, SRAM read
+0.948 ns, kernel masks +0.882 ns, kernel requests +0.336 ns, scan row loop
+0.512 ns, ports +0.793 ns, track port and row data above +3.0 ns.

``make portrait-checks`` passed every script on it:

.. list-table::
   :header-rows: 1

   * - script
     - figures
   * - scan shift
     - 8 chains, 876/877 x 7 on ``clk`` and 139 on ``hclk``
   * - clock
     - insertion 1.748 to 2.173 ns, spread 0.425 ns, skew 0.449 ns, 11
       equal ``clk`` levels, port window 0.254 ns; 16 of 16 items
   * - hold share
     - 191 hold buffers, 0.45% of the cell area
   * - utilization
     - 36,284 standard cells (limit 38,500), 62.59%
   * - spare check
     - 87 clusters, worst register 152.2 um from a cluster (limit 200 um)
   * - scan enable
     - worst arrival 24.707 ns (``clk`` flops, rising), margin +3.293 ns
       against 28.0 ns; 6,390 of 6,390 pins. The landscape's final database
       (release 2.0's, byte for byte): 22.827 ns, +5.173 ns. With a bound of
       0.5 ns the check fails on the derivative (margin -24.207 ns, ``make
       scan-enable-bad``)
   * - floorplan
     - 42 of 42, ``scan_pins_under_chains`` 7 of 7
   * - outline
     - ``CORE_AREA`` and ``DIE_AREA`` pass

``make portrait-handoff`` and ``make portrait-views`` wrote the derivative's
views, committed at 0950f6e: the port check passed (165 signal pins at their
table's places, the landscape abstract's sides, order and layers, die
1,373.40 x 1,779.36 um), and the views agree with the block within 1 ps or
1%.

Sign-off of the development build
---------------------------------

``signoff run signoff/vtx_portrait.toml -j 8`` on run 9's final database and
the views of 0950f6e (38 minutes, the kit's extra DRC rules in) passed 30
groups and failed one: ``record``, because ``runs/signoff.csv`` has no row for
``vtx_portrait`` until a run with ``--record`` is committed. Goals passed 8
of 8, DRC 3 of 3 and LVS 10 of 10. This is not the release's verdict: that
needs the closing build below.

.. list-table::
   :header-rows: 1

   * - at 140.28 MHz, sign-off
     - portrait, run 9 development build
     - landscape, release 2.0 (run record 25)
   * - setup ``func`` slow / typical / fast (ns)
     - +0.240 / +1.623 / +2.329
     - +0.621 / +1.760 / +2.411
   * - setup ``shift`` slow / typical / fast (ns)
     - +3.133 / +4.739 / +5.656
     - +3.057 / +4.690 / +5.590
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold, both modes, slow / typical / fast (ns)
     - +0.209 / +0.123 / +0.057
     - +0.231 / +0.117 / +0.050
   * - stall, worst (own tables, final SPEF)
     - +0.240 ns into a bank 2 SRAM enable
     - +0.621 ns (worst ``func`` path)
   * - SRAM read (own tables)
     - +0.948 ns
     - not read at this grade
   * - track port into the kernel (own tables)
     - above +3.0 ns
     - not read
   * - clock insertion, spread, skew (own check)
     - 2.173, 0.425, 0.449 ns; sign-off latency 1.907 ns, skew 0.404 ns
     - 2.260, 0.431, 0.382 ns; sign-off skew 0.410 ns
   * - ``clk`` depth, port window
     - 11 equal levels, 0.254 ns
     - 12 equal levels, 0.267 ns
   * - power of the workload
     - 29.156 mW
     - 31.214 mW
   * - cell area with spares
     - 719,426 um2
     - 741,442 um2
   * - standard cells but spares and ties
     - 36,284
     - 37,011
   * - hold-buffer share
     - 0.45%
     - 0.38%
   * - routed wire length
     - 2,485,523 um
     - 2,680,199 um (detailed router)
   * - global-route overflow
     - 0
     - 0
   * - static IR drop
     - 0.077% (VSS)
     - 0.08%
   * - spare clusters, worst reach
     - 87, 152.2 um (limit 200 um)
     - 99, 139.4 um (limit 180 um)
   * - ``scan_en`` worst arrival
     - 24.707 ns
     - 22.827 ns

The derivative's setup margin is smaller than the landscape's at the same
grade (+0.240 against +0.621 ns), because its stall runs further to the
column and back into bank 2's SRAM enables.

Closing build
-------------

The closing build ran ``make signoff`` in a clean checkout at 110cbd1 with
``build/`` empty (18:24 to 20:37 UTC, 133 minutes). Both layouts were built
side by side from one synthesis, the landscape at 8 threads and the
derivative at 6, in 64 minutes. The landscape's final database is release
2.0's byte for byte (md5 f89d9593b0bdf470974c874ec4a9b82d), and the
derivative's is run 9's development build's (md5
e2efb6cd7c1911cd8c0f6699ec38dc52), so every figure of run 9 above is a
figure of the release. The own scripts and both hand-offs took 12 minutes and
all passed (``runs/excerpts/release30/own_scripts.txt``):

.. list-table::
   :header-rows: 1

   * - script
     - landscape
     - derivative
   * - scan shift
     - 8 chains, 0 errors
     - 8 chains, 0 errors
   * - floorplan
     - 36 of 36 (scan pins 5 of 7 reported, not held)
     - 42 of 42
   * - clock
     - 16 of 16: 2.260, 0.431, 0.382 ns, 12 levels, window 0.267 ns
     - 16 of 16: 2.173, 0.425, 0.449 ns, 11 levels, window 0.254 ns
   * - hold share, utilization
     - 0.38%, 37,011 cells
     - 0.45%, 36,284 cells
   * - outline
     - ``CORE_AREA``, ``DIE_AREA`` pass
     - ``CORE_AREA``, ``DIE_AREA`` pass
   * - spare check
     - 99 clusters, 139.4 um of 180 um
     - 87 clusters, 152.2 um of 200 um
   * - scan enable
     - 22.827 ns, +5.173 ns
     - 24.707 ns, +3.293 ns
   * - port check, view timing
     - pass, within 1 ps or 1%
     - pass, within 1 ps or 1%

Four-state and random start simulate the RTL, which both layouts share, at
7.128 and 6.237 ns, and passed. The hand-offs wrote ``views/vtx.lef``, both
landscape Liberty views and the three views of ``views/portrait/`` equal to
the committed files.

The three sign-offs ran side by side at 5 threads each in 56 minutes and gave
SIGNOFF PASS for ``vtx``, ``vtx_160`` and ``vtx_portrait``, 30 groups each
with goals 8 of 8, DRC 3 of 3 with the kit's extra rules and LVS 10 of 10
(``runs/excerpts/release30/signoff_*.txt``). Their figures equal the
development build's, but for run times. The ``record`` group was not
applicable because each run wrote its rows; the rows of ``vtx`` and
``vtx_160`` came out unchanged and those of ``vtx_portrait`` are new. The
record is commit 9c69daf.

The release runs, ``signoff run ... --release`` of the three configurations
at 9c69daf on the same build (5 threads each, side by side, 15 minutes), gave
SIGNOFF PASS with 31 groups each: lock, rebuilt views, record 20 of 20 and
goals 8 of 8 among them (``runs/excerpts/release30/release_*.txt``). They
leave the kit's extra DRC rules out above 10,000 cells, which the ``make
signoff`` runs above passed.

The derivative's ports at 140.28 MHz, from the hand-off's timing of the
block with the functional mode's derates (the least slack of each interface
against its budget, slow / fast):

.. list-table::
   :header-rows: 1

   * - interface
     - setup or late (ns)
     - hold or early (ns)
   * - track inputs
     - +0.777 / +2.842
     - +0.335 / +0.112
   * - ``trk_ready``
     - +2.733 / +3.582
     - +1.056 / +0.354
   * - ``res_ready``
     - +0.231 / +2.323
     - +1.188 / +0.412
   * - result outputs
     - +2.717 / +3.141
     - +0.197 / +0.049
   * - AHB inputs
     - +3.750 / +5.445
     - +0.262 / +0.070
   * - AHB outputs
     - +5.730 / +6.203
     - +0.395 / +0.132

``res_ready``'s +0.231 ns is sign-off's worst path (+0.240 ns, into bank 2's
SRAM enable) counted from the mean clock arrival rather than from the SRAM's
own. The own family table on the final database gives the track pins into
the input unit +0.793 ns, and the input unit into the kernel more than
+3.0 ns.

Trial of the track port buffers by their pins
---------------------------------------------

After the release, a trial build tested the fix that design review H14
proposes. ``runs/trials/port_buffers.sh`` applies
``runs/trials/port_buffers.patch`` to ``flow/portrait/anchor.tcl`` in a work
tree of its own: the 22 input buffers of the track port are fixed in the
track gap's west end, within 24 um of their pins, before the second global
placement. It was run from a clone of 0299ad9 with the patch applied (the
same steps as the script), at 6 threads. Nothing of it is released.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 9's database)
     - trial
   * - track pin load, slow view (pF)
     - up to 0.2125
     - up to 0.0118
   * - ``trk_valid`` setup time, slow (ns)
     - 1.132
     - 1.096
   * - ``trk_ready`` clock to output, slow (ns)
     - 3.119
     - 3.219
   * - global route: overflow, wire, flow setup slack
     - 0, 3,269,836 um, +0.11 ns
     - 0, 3,263,155 um, +0.22 ns
   * - routed wire, violations
     - 2,484,324 um, 0
     - 2,488,070 um, 0
   * - ECO kept: setup at slow, hold at fast (flow)
     - +0.238, +0.057 ns (round 3)
     - +0.162, +0.050 ns (round 2)
   * - ``res_ready`` margin, slow with derates (hand-off)
     - +0.231 ns
     - +0.152 ns
   * - clock spread, skew, levels, window
     - 0.425, 0.449 ns, 11, 0.254 ns
     - 0.458, 0.455 ns, 12, 0.268 ns
   * - hold share, cells, spare reach
     - 0.45%, 36,284, 152.2 um
     - 0.59%, 36,339, 150.2 um
   * - ``scan_en`` worst arrival
     - 24.707 ns (+3.293 ns)
     - 26.289 ns (+1.711 ns)
   * - own scripts
     - all pass
     - all pass (floorplan 42 of 42, clock 16 of 16, port check, view timing)
   * - sign-off setup ``func`` slow / typical / fast (ns)
     - +0.240 / +1.623 / +2.329
     - +0.163 / +1.524 / +2.265
   * - sign-off hold, slow / fast (ns); power; cell area
     - +0.209 / +0.057; 29.156 mW; 719,426 um2
     - +0.244 / +0.050; 29.467 mW; 718,798 um2
   * - sign-off verdict (``-j 14``, 35 minutes)
     - SIGNOFF PASS
     - 30 groups pass, goals 8 of 8, DRC with the extra rules and LVS pass;
       ``rebuilt`` fails, because ``views/portrait/`` holds the release's
       views and not the trial's

The pin loads come back below the landscape's 0.0193 pF. The cost is
elsewhere: the clock tree took a twelfth level (insertion 2.259 ns), the hold
buffers grew from 191 to 249, the ``scan_en`` margin fell by 1.6 ns and the
least setup margin by about 0.08 ns. Whether that is worth
a new release of the derivative is left to the second chip's integration,
which sets the drivers of the track port. H14 stays open.

Open and unchecked
------------------

- Design review H14: the track inputs other than ``trk_valid`` cross the
  gap unbuffered to the kernel's mouth (up to 832 um), so their pin loads in
  the views are up to 0.2125 pF against the landscape's 0.0193 pF. Sign-off
  passes with the specification's driving cell. The trial above brings the
  loads to 0.0118 pF at a cost in setup, hold buffers and ``scan_en``
  margin, and is not released.
- Design review H5 (clock taps into the channels), H8 (the second chip's
  TopMetal2 plan), H9 (the ``scan_en`` tree, +3.293 ns), H12 (the result
  port's place and the gap are not held by the floorplan check), H15 (128
  nets cross the column without a pin in the strip), H18 (the trunk's last
  buffer stands 134 um east of its planned place) and H19 (the peak list and
  merge spread over the strip).
- The boundary SDC files, netlists, SPEF and GDS of the derivative are in
  its hand-off folder but not committed, as for the landscape.
- The landscape's ``scan_pins_under_chains`` reports 5 of 7, since its pins
  are release 1.1's and cannot move; the item is held in the derivative only.
- CI with both layouts' placement took 22 min 18 s at b12f271 and 21 min
  4 s at 0299ad9 (28 of 28 steps passed), over its aim of 20 minutes.
- Repeated lines added: the scan-enable check's load preamble repeats that of
  the floorplan, hold-share and utilization checks (8 to 10 lines), the
  derivative's detour loop repeats 6 lines of ``flow/anchor.tcl``, and
  ``break_db.tcl``'s turned SRAM repeats its flipped one (12 lines).

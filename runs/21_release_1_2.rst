Release 1.2: area recovery rebuild
==================================

Release 1.2 rebuilds the layout of release 1.1 to recover the area that one
tie cell per tied pin and the clock tree's dummy loads take. It is a drop-in
for the chip: the function of release 1.1, the frozen outline, every signal
pin and supply shape of the 1.1 abstract, and every target of the
specification.

Release 1.1's change in the source
----------------------------------

Release 1.1 changed the class 3 kernel taps by an ECO on the routed 1.0
database (runs/20), and the source stayed at 1.0. A rebuild must carry the
chip's function, so the 1.1 patch is now applied to main (commit 85f880a):
the generator's class 3 width of 1.6 bins, the tap package and table, the
specification's line, the model test, the regenerated cases and the bench's
case folder and tap table. This is an RTL change after the freeze, and
release 1.1 is its reason. ``tb/`` now equals the locked bench byte for
byte, and ``make check-generated test-model function`` passes (bench 12 of
12). The ECO scripts, their configuration and the ``make eco-*`` targets left
main, and the README gives the commands that rebuild 1.0 and 1.1 from their
tags. The synthesized netlist gives the frozen outline (``make
outline-check``: 490,073 um2 of cells against 489,884 at the freeze, the same
core and die).

Cells of release 1.1
--------------------

``scripts/cell_classes.tcl`` counts the standard cells of a database by class
and unit. A cell added in layout takes its driver's unit, and synthesized
logic without a module name takes the unit of most of the cells it drives.
The totals equal ``make utilization``'s count. Release 1.1's final database:

.. code-block:: text

   class        input kernel bank0 bank1 bank2 bank3  scan peak_list merge output regs other  total
   logic          102   2323   645   570   580   579  8589      4317  2640    345  427     0  21117
   register        47    344   242   242   242   242  1645      2354   589     88  200     2   6237
   tie             43    331   752   752   752   752  1275      2310   581     87   55    12   7702
   clock gate       1      5    10    10    10    10    10        34    16      4    2     1    113
   clock tree      10     94    90    91    92    91   526      1036   217     27   81    48   2403
   repair          49    326   442   335   302   312  1450      1393   287     61  164     1   5122
   hold             0      0    45    40    41    45     6        10     1      0    0     0    188
   scan             0      0    14     0     0     0     0         0     0      0    2     0     16
   total          252   3423  2240  2040  2019  2031 13501     11454  4331    612  931    63  42898

Tie cells are 18% of the cells, and 577 of the 2,403 clock tree cells are
the tree builder's dummy loads.

Shared tie cells
----------------

Every flop of the library has a reset pin, so each register without a reset
ties ``RESET_B`` high through a tie cell of its own (5,640 on the 1.0
placement), and the SRAMs' unused inputs take about 2,050 more.
``flow/tie_share.tcl`` now runs after global placement in every build. Pins
of one tie kind share a tie cell, at most N = 8 pins within D = 50 um of the
group's first pin, and the cell moves to the members' median. The
specification derives N from the fanout limit and D from the library's
default capacitance limit of 0.3 pF (a star of eight arms of up to 2D allows
D = 80 um) and from the antenna ratio of 200 for a gate that the wire has not
yet joined to the tie cell's diffusion (327 um of wire for one ``RESET_B``
gate). An SRAM's tied pins share along its pin edge, in runs of at most eight
within 50 um, and the kept cell stays at its pin as runs/16 requires.

On the 1.0 placement the script removes 6,603 of 7,702 tie cells, with no
pin farther than 74 um from its tie cell. The earlier trial of runs/16, with
fixed 30 um squares, removed 4,431.

Repair buffers
--------------

We traced the 5,122 repair buffers of release 1.0 to the step that added
them and to their nets:

- 4,568 come from timing-driven global placement, which keeps the repair
  of its first timing round (1,461 misses at an overflow of 0.63). Placement
  repair adds 151, repair after the tree 25, after global route 241, and the
  ECO 15.
- 3,035 buffer 349 nets of more than 8 loads, against at least 2,489 that
  the fanout limit needs. ``scan_en`` alone takes 1,064 for 6,354 loads, and
  the bank reset mux 85 for 519.
- About 1,970 buffer 1,524 nets of up to 8 loads for slew, mostly from x1
  and x2 drivers over 275 to 580 um. 286 of them are SRAM address and write
  data nets from the channels (496 buffers), and 342 cross units.
- 221 ``rebuffer`` cells stand in chains of fanout 1 on 77 nets, from setup
  repair.

The distances come from the floorplan, which is frozen: the SRAM columns on
the core edges and the logic in the spine and middle band. We removed every
buffer of the 1.0 placement and let the flow's repair run again on the same
placement. It found 1,287 slew, 345 fanout and 4 capacitance misses and
inserted 5,059 buffers, so the buffers follow the limits, not the placement
settings. Loosening ``SLEW_MARGIN``, ``CAP_MARGIN`` or the setup margin would
weaken repair targets that runs/11 set against sign-off's 1.12 capacitance
scale, so they stay.

The chains are a repair fault. On the first 1.2 placement one chain of 28
``rebuffer`` cells stood on the path into ``u_scan.current_rows[7]``
(-0.50 ns at global route). We tried setup repair without its buffer move
(``SETUP_MOVE_SEQUENCE`` without ``buffer``): the repair after global route
then ended at -0.409 ns in place of -0.133 ns, so the move stays. The
closing build has 41 cells in chains of three or more.

The tree builder's dummy loads are off (``-dont_use_dummy_load``). On the
first 1.2 placement they were 620 cells, and the clock check at the tree
stage read the same spread (0.544 ns) and the same skew (0.657 ns on
placement estimates) with and without them.

Judged at placement and global route, 8 threads:

.. list-table::
   :header-rows: 1

   * - run
     - cells at placement
     - cells at global route
     - overflow
     - wirelength
     - repair's WNS after global route
   * - 1.0 closing build (runs/19)
     - 39,964
     - not counted
     - 0 (40 in the first pass)
     - 3,478,744 um
     - +0.269 ns
   * - shared tie cells
     - 33,407
     - not counted
     - 0
     - 3,295,886 um
     - -0.193 ns
   * - and no dummy loads
     - 33,407
     - 35,688
     - 0
     - 3,287,901 um
     - -0.133 ns
   * - and setup repair without buffering
     - 33,407
     - not counted
     - 0
     - not read
     - -0.409 ns

The WNS is the flow's, on global-route parasitics, with the test inputs
free. Its worst path in every run is the same ``u_scan.current_rows`` cone.

Pins held
---------

``scripts/pin_table.py`` writes ``flow/pin_table.tcl`` from the committed
1.1 abstract (``views/release_1.1/vtx.lef``): layer, centre and size of each
of the 165 signal pins. The pin stage places every pin from the table and
fails on a port without a row. The pin placer then has none left to place
(PPL-0002, 0 I/O). A floorplan and io placement run put all 165 signal pins
and the 177 supply shapes exactly where the 1.1 abstract has them. The port
check of ``make handoff`` holds the signal pins, the supply shapes, their
grouping and SIZE equal to the 1.1 abstract, and ``make port-check-bad``
shows it failing on a moved pin, a narrowed supply rectangle and a grown
size.

Hold margin
-----------

Fast hold was met by 7.5 ps in 1.0 and 1.1. We traced the worst endpoints
through the 1.0 stages, one corner a session:

.. code-block:: text

   endpoint                              cts     grt     route   ECO repair's view   final
   bank 3 SRAM B_ADDR[4]                 +0.069  +0.058  -0.011  +0.162              +0.0075
   bank 2 read_data_0[25]/SCD            +0.061  +0.064  -0.011  +0.162              +0.0077
   worst of the rest (u_scan.r5_row[6])  +0.016  +0.109  +0.050  +0.051              +0.051

The margin goes in two steps. Detailed routing made the clock leaf of the
bank 2 and 3 memory and capture gates heavier than global route had it
(0.274 against 0.205 pF), which cost 70 ps. The ECO then moved those gates
to a copy of their clock driver and repaired hold with the new clock nets on
the placement estimate, 0.15 ns early, so it saw +0.16 ns and added nothing,
and its round passed as clean at +7.5 ps. The fix is in the ECO stage
(``flow/eco.tcl``): a round is clean only with at least +0.025 ns of fast
hold, so another round repairs on the extracted wires. On the 1.0 routed
database the second round added 7 hold buffers, rerouted 20 nets and ended
at +0.0505 ns in both modes, with setup unchanged.

Random register contents
------------------------

``make random-start`` runs every bench run at seeds 1 to 8 from random
register contents (Verilator's ``+verilator+rand+reset+2``). It fails 27 of
64 runs: seeds 5 to 7 of every run (``res_valid`` high while ``rst_n`` is
low) and seeds 2, 3 and 8 of the edges run (a result 126, 140 and 111 cycles
after its last track, where 31 is expected).

The waveforms show the cause in the bench. ``rst_n`` is low from time 0, so
it never falls. The core reset comes from the synchronizer flop
``u_reset_sync.u_sync.q``, and when that flop starts at 0 the core reset is
low from time 0 and never falls either. An asynchronous reset acts in RTL
simulation only on its edge or on a clock edge, so registers behind a closed
clock gate keep their start values. With seed 5, ``res_valid`` starts at 1,
the stall closes the control clock gate, and ``res_valid`` stays high until
``res_ready`` rises. With seed 2 the touched-row mask of scan buffer 0 keeps
61 random rows, and the first scan reads them. In silicon the reset pin acts
on its level and every register is held.

A copy of the bench that holds ``rst_n`` high for three ``clk`` edges before
it falls passes 64 of 64 runs at seeds 1 to 8 and 256 more at seeds 9 to 40,
and no other register showed up. The bench is locked, so the fix is not
made, the target stays out of CI, and the failing runs are listed in the
README. No register of the RTL is at fault.

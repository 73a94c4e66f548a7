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

Closing build
-------------

The closing build ran from a clean checkout at 8 threads, at commit 0fac72c
up to detailed routing and with the ECO stage of commit 77183d0, whose only
change is ``flow/eco.tcl`` and which the checkout took in before that stage
ran. Its views were committed at 3a0ef94, where ``make signoff`` ran in the
same checkout.

.. code-block:: text

   tie_share: 6602 tie cells removed, 1068 shared tie cells, farthest pin 78.5 um from its tie cell
   eco: round 0, setup at slow WNS 0.295 TNS 0.000, hold at fast WNS -0.010 TNS -0.010, hold with scan free -0.010, slew 33, capacitance 0, fanout 7, clock pins over 0.30 ns 0
   eco: round 1, setup at slow WNS 0.159 TNS 0.000, hold at fast WNS 0.045 TNS 0.000, hold with scan free 0.045, slew 0, capacitance 0, fanout 1, clock pins over 0.30 ns 0
   eco: round 2, setup at slow WNS 0.159 TNS 0.000, hold at fast WNS 0.052 TNS 0.000, hold with scan free 0.052, slew 0, capacitance 0, fanout 0, clock pins over 0.30 ns 0
   eco: round 2 kept (5_4_eco_2), 761 s in all

Round 1 ended above the hold target but left one fanout miss, so round 2
ran. Global route left no overflow in any pass, and detailed routing and both
ECO rounds ended with 0 violations and 0 antenna nets. Stage times:
placement 5.2 min, clock tree 1.4, global route 4.2, detailed route 19.3,
ECO 12.7 and the final report 2.6.

Sign-off
--------

``make signoff`` in the closing checkout at commit 3a0ef94 gave SIGNOFF PASS
with 29 groups passed, ``goals`` 6 of 6, DRC with the kit's extra rules in
3,123 s and LVS 10 of 10, and every own script passed
(``runs/excerpts/release12_make_signoff.txt``):

.. code-block:: text

   SUMMARY check_floorplan: 34 passed, 0 failed
   SUMMARY check_clock: 15 passed, 0 failed
   SUMMARY check_hold_share: 5 passed, 0 failed
   SUMMARY check_utilization: 9 passed, 0 failed
   PORT-CHECK PASS: ... the LEF's 167 pins (177 supply shapes among them) and its size of 1779.36 by 1373.4 um equal those of views/release_1.1/vtx.lef
   figures: ... cell_area_um2=7.2359e+05 wire_length_um=2.547e+06 power_mw=37.257 period_ns=7.128 setup_slack_ns=0.15884 hold_slack_ns=0.052443
   SIGNOFF PASS vtx: 29 passed; not applicable: lock, frozen, levels, faults, record

That checkout lay where no lock was beside it, so ``lock`` was not
applicable, and its ``--record`` wrote the ``vtx`` rows of
``runs/signoff.csv`` (commit 99f9813). The release run,
``signoff run signoff/vtx.toml --release`` at 99f9813 in a checkout beside
the lock and on the same build, gave SIGNOFF PASS with 31 groups passed,
``lock`` 3 of 3, ``record`` 20 of 20 and ``goals`` 6 of 6
(``runs/excerpts/release12_signoff.txt``). It left the kit's extra DRC rules
out, as the command does for a release of over 10,000 cells. Density was not
checked, and the SRAMs are black boxes in DRC and LVS.

Before and after
----------------

Release 1.1 figures come from the ``make signoff`` of runs/20 and from our
scripts on its final database, and release 1.2 figures from this closing
build. Sign-off times one corner a session with its own RC scale.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - standard cells (``make utilization``)
     - 42,898
     - 35,797
     - at most 36,000
   * - tie cells
     - 7,702
     - 1,098
     -
   * - clock tree cells
     - 2,403
     - 1,764
     -
   * - repair buffers and inverters
     - 5,122
     - 5,145
     -
   * - hold buffers
     - 188 (0.40%)
     - 332 (0.75%)
     - under 8%
   * - standard-cell area (``make utilization``)
     - 775,758 um2
     - 722,645 um2
     -
   * - cell_area_um2 (sign-off)
     - 776,569 um2
     - 723,592 um2
     - at most 740,000
   * - utilization, final
     - 65.12%
     - 62.88%
     - starting 53.08% in both
   * - routed wirelength
     - 2,710,300 um
     - 2,542,282 um
     -
   * - global-route overflow
     - 40 after the first pass, 0 at the end
     - 0 in every pass
     - 0
   * - setup WNS, func, slow / typical / fast
     - +0.1315 / +1.5134 / +2.2838 ns
     - +0.1588 / +1.6926 / +2.3882 ns
     - met
   * - hold WNS, func, slow / typical / fast
     - +0.2291 / +0.0886 / +0.0075 ns
     - +0.2374 / +0.1246 / +0.0524 ns
     - at least +0.020
   * - setup WNS, shift, slow / typical / fast
     - +3.547 / +4.932 / +5.716 ns
     - +3.723 / +5.037 / +5.800 ns
     - met
   * - hold WNS, shift, slow / typical / fast
     - +0.2385 / +0.0885 / +0.0077 ns
     - +0.2374 / +0.1246 / +0.0524 ns
     - at least +0.020
   * - ``clk`` insertion, slow (``make clock-check``)
     - 1.770 to 2.166 ns
     - 1.712 to 2.223 ns
     - at most 2.7 ns
   * - ``clk`` spread of insertion, skew with CRPR
     - 0.396 ns, 0.404 ns
     - 0.511 ns, 0.444 ns
     - at most 0.6 ns
   * - ``clk`` levels
     - 11 for all 6,115 sinks
     - 11 for all 6,113 sinks
     - equal
   * - port-register window
     - 0.169 ns
     - 0.233 ns
     - at most 0.5 ns
   * - power, workload
     - 37.79 mW
     - 37.26 mW
     - at most 37.79 mW
   * - clock network power
     - 13.63 mW
     - 13.21 mW
     -

``make utilization`` fails on release 1.1's final database (``FAIL
standard_cells 42898 36000``), and its demo case ``utilization_cells``, a
buffer in front of every flop's D and scan input on this build's placement,
turns ``PASS standard_cells 33475 36000`` into ``FAIL standard_cells 45945
36000``.

The 1.2 netlist has two fewer ``clk`` sinks than 1.0's, from the class 3
tap change. Release 1.1's slack per corner is that of its sign-off in
runs/20. Hold at typical and fast rose by the ECO's second round.

Cells by class and unit of release 1.2, from ``scripts/cell_classes.tcl`` on
the final database:

.. code-block:: text

   class        input kernel bank0 bank1 bank2 bank3  scan peak_list merge output regs other  total
   logic          101   2264   631   591   571   569  8576      4285  2753    331  422     0  21094
   register        47    342   242   242   242   242  1645      2354   589     88  200     2   6235
   tie              7     44   123   107   122   106   174       303    79     11   10    12   1098
   clock gate       1      5    10    10    10    10    10        34    16      4    2     1    113
   clock tree       9     75    72    76    72    76   386       710   164     21   56    47   1764
   repair          47    318   350   305   282   314  1568      1429   306     65  159     2   5145
   hold            22     11    42    49    43    46    58        11     0      0   50     0    332
   scan             0      0    13     0     0     0     0         0     0      0    2     1     16
   total          234   3059  1483  1380  1342  1363 12417      9126  3907    520  901    65  35797

Power
-----

Sign-off's power of the workload, split by ``scripts/power_groups.py`` over
its per-instance table and the cell classes above:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - release 1.2
   * - clock network (tree buffers and clock gates)
     - 13.633 mW
     - 13.210 mW
   * - registers
     - 11.191 mW
     - 11.178 mW
   * - SRAMs
     - 9.483 mW
     - 9.483 mW
   * - logic (with tie, repair and hold cells)
     - 3.482 mW
     - 3.386 mW
   * - total
     - 37.790 mW
     - 37.257 mW

By unit in release 1.2: scan 6.23 mW, each bank 5.33 to 5.35 mW (its SRAM
pair 2.37 mW of it), kernel 3.94, clock root and trunk 1.64, registers 1.59,
peak list 0.91, merge 0.86, input 0.59, output 0.08 and the reset
synchronizer 0.07 mW. Leakage is 0.06 mW of the total.

The largest consumers, which a power job would take on next:

- The clock tree's 1,764 ``sg13g2_buf_16`` cells take 12.80 mW, 34% of the
  block. Every tree buffer is the largest size. Smaller leaf buffers, where
  the skew and slew limits allow, are the first step.
- The 6,101 ``sg13g2_sdfrbpq_1`` flops take 10.36 mW. How long each of the
  113 clock gates is open in the workload was not read, and it is the next
  figure to take, since the gates decide how much of that is spent.
- The eight SRAMs take 9.48 mW, 1.19 mW each. Their share of reads and
  writes in the workload was not read either.
- Logic, repair and tie cells together take 3.39 mW, 9% of the block.

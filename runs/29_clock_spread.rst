Run 29: the derivative's clock spread and the closing build
===========================================================

Run record 28's closing build (a3bf9f7) was signed off by the sign-off
command on both layouts, and ``make clock-check`` failed the derivative on
the spread of ``clk``'s late insertion delay: 0.602 ns against 0.60 ns. This
record finds the cause, adds a rule to the ECO stage, and signs off another
closing build.

Cause
-----

``runs/trials/clock_spread.sh`` (ccb29c1) reads the derivative's final
database of that build with ``make clock-check``'s loading (slow corner,
functional constraints, extracted wires with sign-off's scale) and lists the
tree path of the earliest and latest sinks. Every sink has 12 levels.

- The latest sinks (2.390 ns, ``u_scan.r4_bin[43]``, ``[75]``, ``[90]``)
  sit below ``u_scan``'s hill gate. The gate stands at (884, 1115) um and
  its input net runs 430 um from its tree driver at (848, 684) (225 fF of
  wire); below the gate its fanout buffer drives 8 loads over 150 fF of wire
  and the next level 5 loads over 123 fF. The gate's 512 or so registers
  arrive between 2.30 and 2.39 ns.
- The earliest sinks (1.788 to 1.798 ns) are the ``out_valid`` and
  ``pending_valid`` registers of ``u_merge``'s passes 1 to 3, each behind a
  clock gate with two registers: the gate drives a ``sg13g2_buf_16`` that
  drives two ``sg13g2_buf_2`` leaves of one register each, with a few fF of
  wire. The tree gives them the same depth as the rest, and with next to no
  load the levels are fast.

The arrivals fall into a body from 1.85 to 2.30 ns with 9 sinks below
1.85 ns and 512 above 2.30 ns. The mean is 2.111 ns.

Trials in the timer
-------------------

The same script swapped masters on that database in the timer alone, with
the extracted wires kept, and read the spread again (``clock_spread_swaps.tcl``):

.. list-table::
   :header-rows: 1

   * - swap
     - spread (ns)
   * - none
     - 0.602
   * - the 23 early leaves (latest sink more than 0.50 ns before the
       clock's latest) to ``sg13g2_buf_1``
     - 0.607
   * - the same leaves to ``sg13g2_dlygate4sd1_1``, whatever their load
     - 0.511
   * - the 77 late leaves (earliest sink more than 0.50 ns after the
       clock's earliest) to ``sg13g2_buf_8``
     - 0.614
   * - the same leaves to ``sg13g2_buf_16``
     - 0.579
   * - the early leaves' 12 parents to ``sg13g2_buf_2``, ``buf_4`` or
       ``buf_8``
     - 0.684, 0.662, 0.664

A smaller leaf is not slower at a load of a few fF, and a smaller parent
makes the clock gate above it faster. Larger late leaves load their parent
more. Only a delay cell on the early leaves brings the spread well inside
the limit, and a delay cell has the drive of a ``sg13g2_buf_1``, so a leaf
with many sinks would give them a slow edge.

The rule
--------

In each ECO round, before the repairs (``flow/eco_clock.tcl``, a132cee and
8e47b03), a leaf whose sinks all arrive more than 0.50 ns before ``clk``'s
latest sink takes ``sg13g2_dlygate4sd1_1`` in place of its buffer, at the
same depth, where its load is at most 13 fF, so that the delay cell's output
transition stays within 0.10 ns at slow from a 0.10 ns input transition,
the rule by which the flow sizes its leaves. The passes repeat until no leaf
changes. The 0.10 ns between the aim and the limit are left to the rounds'
reroutes. The specification's Clock tree section states the rule.

On a3bf9f7's database the rule swaps 9 leaves (the two-register gates'
leaves of passes 0 to 3) and leaves 13 early leaves over the load; the
spread reads 0.521 ns (``clock_spread_rule.tcl``), and ``make
clock-check``'s script on the swapped copy passes 16 of 16: spread 0.521 ns,
pair skew 0.491 ns (0.529 before), port-register window 0.227 ns.

The first test of the rule in the ECO stage, on the derivative's routed
database of a3bf9f7's build, swapped the 9 leaves (spread 0.600 to
0.520 ns on the ECO's own extraction) and then stopped in round 1's
``repair_design`` with EST-0104: a master changed under the extracted wires,
as the clock copies had done before. 8e47b03 makes the estimate and reads
the SPEF again after the swaps, as for the copies.

A closing build at a132cee (clean checkout, ``make signoff``, 03:13) was
stopped at 04:11 in both layouts' detailed route, when the test above had
shown that its ECO would stop on the derivative; every stage it had built
has no input that 8e47b03 changes.

The same test at 8e47b03, on the same routed database (6 threads, beside
the closing build), ran three rounds and kept round 3: setup at slow
-0.523, -0.304 and +0.071 ns, hold at fast +0.053, +0.052 and +0.051 ns,
with the spread on the ECO's extraction 0.520, 0.523 and 0.515 ns before
each round's repairs. ``make clock-check``'s script on its output passed 16
of 16: insertion 2.390 ns, spread 0.527 ns, pair skew 0.501 ns, port-register
window 0.231 ns. The round-2 misses were the scan's ``r3_rise`` and
``r3_fall`` registers, as in run record 28's ECO, which round 3 repaired.

Closing build
-------------

The closing build runs in a clean checkout at 8e47b03 with ``build/``
empty: one ``make signoff`` from 04:12, landscape 8 threads and derivative 6
as before. Both layouts' stages up to the routed database repeat run record
28's build: the derivative's placement and tree databases are the same
bytes, and its global route log is the same but for run times. The
landscape's ECO swapped nothing (spread 0.435 ns before its first round),
kept round 2 as before, and its final database is run record 28's byte for
byte (md5 8f8ea99c). The derivative's ECO repeated the test above round for
round (swaps, slacks and kept round 3, 6,344 s in all) and ended at 07:57.

Own scripts of ``make signoff`` on the closing build, from 07:57
(``runs/excerpts/head/``): every one passed on both layouts. The landscape's
figures are run record 28's, on the same database. The derivative's:

.. list-table::
   :header-rows: 1

   * - script
     - portrait, this build
     - portrait, run record 28
   * - ``make clock-check``: insertion, spread, skew, levels, window
     - 2.390, 0.527, 0.501 ns, 12, 0.231 ns (16 of 16)
     - 2.390, 0.602 (FAIL), 0.529 ns, 12, 0.277 ns
   * - earliest sink
     - 1.863 ns, ``u_merge.g_pass[3].pass.out_entry[26]``
     - 1.788 ns, ``u_merge.g_pass[2].pass.out_valid``
   * - ``make hold-share``
     - 0.58%: 253 delay cells, 244 of them hold buffers and 9 the early
       leaves
     - 0.56%, 244
   * - ``make utilization``: standard cells, cell area
     - 37,731, 738,840 um2
     - 37,729, 738,769 um2
   * - ``make scan-enable``
     - 3.803 ns (margin +24.197 ns)
     - 3.829 ns
   * - ``make spare-check``
     - 135.8 um, 86 clusters
     - the same
   * - scan shift, floorplan, outline, port check, view timing
     - pass
     - pass

The hand-offs wrote the landscape's views equal to the committed ones and
the derivative's anew; those were committed at 42a6817 at 08:17 and pulled
into the checkout before the derivative's sign-off began.

.. list-table::
   :header-rows: 1

   * - sign-off, slow / typical / fast (ns)
     - landscape, 140.28 MHz
     - landscape, 160.32 MHz
     - portrait, 140.28 MHz
   * - setup, ``func``
     - +0.661 / +1.783 / +2.426
     - +0.155 / +1.292 / +1.935
     - +0.072 / +1.405 / +2.162
   * - setup, ``shift``
     - +4.361 / +5.472 / +6.104
     - +3.470 / +4.581 / +5.213
     - +3.179 / +4.714 / +5.599
   * - hold, both modes
     - +0.200 / +0.110 / +0.050
     - the same
     - +0.153 / +0.122 / +0.051
   * - power, workload (mW); static IR drop
     - 31.51; 0.05%
     - 35.98; 0.06%
     - 29.92; 0.08%
   * - routed wire length (um)
     - 2,733,614
     - the same
     - 2,625,511
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The derivative's sign-off passed 30 groups (frozen, levels, faults and
record not applicable) with DRC and the kit's extra rules (5,412 s), LVS 10
of 10, slack 42 of 42 and goals 10 of 10 (clock latency 2.010 ns, skew
0.502 ns, hold 0.051 ns), and ended at 09:49. The landscape's two sign-offs passed 30 groups each as well, with DRC and the kit's extra rules (7,751 s for ``vtx``), and gave run record 28's figures on the same database; the last ended at 10:34, and ``make signoff`` passed as a whole (exit 0). The record is 41124f2.

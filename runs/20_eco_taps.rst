ECO for release 1.1: class 3 taps
=================================

Release 1.1 gives resolution class 3 Gaussian taps of sigma 1.6 bins in
place of 1.8 bins, from the same generator, rounding and scale. Classes 0 to
2, the multiply, the latency and every port stay as in release 1.0. The
change is made as an ECO on the routed 1.0 database, so that the frozen
design's RTL and scripts still rebuild 1.0 and the chip keeps the block's
pins and clock tree.

Patch and copy
--------------

``eco/taps.patch`` carries the generator's value, the regenerated tap
package and table, the specification's line, a model test of the new class 3
row, the regenerated cases and the bench's ``+cases`` argument with its own
tap table. ``eco/source.mk`` copies the sources into ``build/eco/src``,
applies the patch, runs both generators there and fails if their output
differs from what the patch carries, runs the model's tests, and writes the
copy's design file. The copy's RTL is synthesized again with the frozen flow
settings for sign-off's ``equiv`` check. All 28 class 3 taps change, which
changes the column of 38 of the 50 tap register bits (six bits are constant
in both tables and have no register).

The patched bench was run at gate level on the release 1.0 netlist and on
the patched netlist (``make eco-bench-base``, which runs
``signoff run signoff/vtx_eco_taps.toml --only gatesim -D variant=eco``).
Every run fails on 1.0 and passes on the patched netlist, from each random
start and from all ones (``runs/excerpts/eco_taps_bench_on_1.0.txt``):

.. code-block:: text

   FAIL  gatesim      8 of 16 items passed, 51 s
           fail final/test=workload,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 errors, first: event 0 (workload line 1, 243 tracks): result count 17, z0 -402, weight 13690, expected 17, -402, 13772
   BENCH-ON-BASE PASS: 8 runs pass on the patched netlist and fail on the release 1.0 netlist

On the ECO's own database the same judgement fails, since every run passes
there (``make eco-bench-base-bad``, ``runs/excerpts/eco_taps_bench_on_1.0_bad.txt``):

.. code-block:: text

   PASS  gatesim      16 of 16 items passed, 47 s
   BENCH-ON-BASE FAIL: 8 faults

Logic patch on the routed database
----------------------------------

``eco/taps.tcl`` reads the 1.0 final database as ``make`` rebuilds it, and
the old and new tap tables from the frozen and the patched packages. It
stops if any tap of classes 0 to 2 differs. Each register bit whose class 3
column changes gets a ``sg13g2_mux2_1`` in front of its D pin that selects
the new column while the class is 3. A column of all zeros or all ones
needs only a ``nor2b`` or ``or2`` gate, and the columns that are functions
of the two offset bits come from one small gate each. The class decode and
the offset columns are copied per group of at most 8 loads, and the class
and offset registers feed the new logic through buffers, one of which takes
over a load of ``k1_z0[1]``, which already drove 8 pins.

Fill cells are removed, every other cell is locked, and detailed placement
puts the 62 new cells in free sites near their loads. Global routing is
incremental, and only the 104 nets whose pins changed lose their wires
before the detailed router routes them again. Fill cells that no new cell
overlaps go back with their own names and places, and single-site fill fills
the sites left beside the new cells. The clock tree is not touched.

.. code-block:: text

   taps: 38 register bits patched, 62 cells and 62 nets added
   taps: 266 fill cells replaced, 28 one-site fill cells added
   taps: 0 routing violations, 0 antenna nets after 0 antenna rounds

The new cells lie in a 251 x 118 um area of the kernel, beside the tap
registers (``runs/eco_taps_cells.png``, new cells in green).

Figures
-------

Sign-off's ``frozen`` check compares the ECO's final database with the 1.0
final database. Ports, pins, pin order, outline, clock tree and placement
are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - target
   * - cells added
     - 62
     - at most 430
   * - cells removed
     - 0
     -
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 137
     - at most 1,000

Sign-off's worst slack in ns by mode and corner, on the 1.0 database and on
the ECO's, both from the ``make signoff`` at commit f34af4b below:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slow 1.0
     - slow ECO
     - typical 1.0
     - typical ECO
     - fast 1.0
     - fast ECO
   * - func setup
     - +0.1316
     - +0.1315
     - +1.5134
     - +1.5134
     - +2.2838
     - +2.2838
   * - func hold
     - +0.2291
     - +0.2291
     - +0.0886
     - +0.0886
     - +0.0075
     - +0.0075
   * - shift setup
     - +3.5470
     - +3.5470
     - +4.9319
     - +4.9319
     - +5.7161
     - +5.7161
   * - shift hold
     - +0.2385
     - +0.2385
     - +0.0885
     - +0.0885
     - +0.0077
     - +0.0077

The two fast hold paths of 1.0 keep their slack in the flow's final report
at sign-off's RC: the bank 3 SRAM's ``B_ADDR[4]`` at +0.0075 ns and bank 2's
``read_data_0[25]`` scan input at +0.0077 ns, and the 50 worst fast hold
endpoints are equal to 0.1 ps. The patched paths are far from critical: the
worst setup slack at the tap registers' D pins at slow fell from +3.757 to
+3.376 ns (OpenSTA on each final database with its slow SPEF). Shift setup
of +3.547 ns is the ``rst_n`` path to ``u_scan.token2_valid`` under its
maximum delay, the same on both databases. Run record *Closing run with the
clock trunk* gives +5.237 ns for shift setup at slow, and we did not find
which path that figure came from. Its other figures differ from the 1.0
column here by at most 4 ps (shift hold at slow, +0.242 against +0.2385 ns).

Sign-off
--------

``make signoff`` ran at commit f34af4b in a clean checkout with an empty
build folder. Its release 1.0 flow stages had run there from commit
0d2cd47, whose flow files are the same, and gave a final database equal
byte for byte to that of the development build. It then ran the 1.0
sign-off and the ECO side by side in 75 minutes
(``runs/excerpts/release11_make_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS vtx-eco_taps: 31 passed; not applicable: levels, faults, record

Both ran DRC with the kit's extra rules (3,681 s and 3,594 s) and LVS (10 of
10). Every own script passed on both databases, and on the ECO's the clock
check again gave 11 levels for all 6,115 ``clk`` sinks, 2.166 ns of
insertion and 0.404 ns of skew, the same as 1.0. The ECO's DEF from the clean
checkout equals the development build's, and every figure above is the
same in both. The ECO's ``--record`` added its rows to
``runs/signoff.csv`` and left 1.0's unchanged.

That record was committed as 0716e41, and
``signoff run signoff/vtx_eco_taps.toml --release`` there, on the same ECO
database, gave SIGNOFF PASS with 32 groups in 10 minutes, the kit's extra
DRC rules left out as the command does for a release of this size
(``runs/excerpts/release11_signoff.txt``). Release 1.1 is that commit.

Not done
--------

- The ECO keeps the old tap logic for classes 0 to 2 and does not sweep the
  class 3 part of it, which now drives only multiplexer inputs that class 3
  never selects.
- Three runs of the ECO on the same 1.0 database, two in the development
  build and one in the clean checkout, wrote the same DEF, but their .odb files differ and the
  report lists the rerouted nets in another order, because the script sorts
  the nets it collects by their database handles, not by name.
- The patch reaches the frozen files by exact context. A later change on
  main to the generators, the model, the bench or the cases stops the patch
  from applying until it is made again.

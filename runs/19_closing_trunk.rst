Closing run with the clock trunk
================================

We built the block again from a clean checkout at 8 threads, now with the
clock trunk of run record *Clock trunk* in the flow, and ran ``make signoff``
on the result. The trunk put every ``clk`` sink at 11 levels at global route.
In the routed trial of that record the ECO's clock-slew buffers then added a
level below 68 registers, so the ECO's repair was changed first.

Clock-slew repair at the same depth
-----------------------------------

A clock sink over 0.30 ns at slow used to get an ``sg13g2_buf_16`` inserted
between its driver and itself, one level deeper than the rest of the tree. It
is now fed from a copy of its driver instead. The copy is an
``sg13g2_buf_16`` (or ``sg13g2_inv_16``) placed beside the slow sinks, its
input joined to the driver's input, so the moved sinks keep their depth
(``flow/eco_clock.tcl``, commit 6b108dd). A sink behind a clock gate or a
port still gets the old buffer, and the ECO's log says so.

We tried the repair on the global-route database of this build with the bar
lowered to 0.12 ns, so that it had sinks to move
(``scripts/analysis/eco_clock_copy.tcl``, ``runs/excerpts/eco_clock_copy.txt``).
It moved 11 sinks on three nets, each kept its depth (7 or 11), and the
slowest edge fell from 0.159 to 0.084 ns. The same trial with the old form of
the repair failed every sink, each one level deeper.

The first ECO run of this build then stopped in round 1:

.. code-block:: text

   eco: clock net clknet_4_5__leaf_clock_trunk_029442, 4 sinks moved to a copy of clkbuf_4_5__f_clock_trunk_029442 at the same depth
   [ERROR EST-0104] inconsistent parasitics state

Cells and nets made through odb leave the parasitics estimator behind. On a
copy of the ECO's input we tried the same edits made with OpenSTA's network
commands (the net was not found afterwards) and with the placement estimate
made again and the extracted wires read over it, as each measurement does.
Only the second let ``repair_design`` run, and it is in the flow (commit
480c127). The build restarted at the ECO stage; nothing before it had
changed.

Build
-----

The flow files are those of commit 480c127. Synthesis, floorplan, placement,
clock tree, global and detailed routing ran from the clean checkout of commit
06273f5, whose files for those stages equal 480c127's. The ECO stage and
everything after it ran at 480c127, and ``make signoff`` ran at 0c78108,
which adds only the views built from this database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 7 min
     - 53.08% starting utilization
   * - clock tree
     - 95 s
     - trunk of two buffers over 1,486 um, 31 padding buffers to 11 levels
   * - global route
     - 473 s
     - 40 overflows after the first pass (33 on Metal5), none at the end
   * - detailed route
     - 1,343 s
     - 0 violations
   * - ECO
     - 408 s
     - round 1 clean and kept, 135 nets rerouted, 0 violations, 0 antenna nets
   * - finish, GDS, hand-off views
     - 18 min
     - view timing agrees with the block within 1 ps or 1%

.. code-block:: text

   eco: round 0, setup at slow WNS 0.359 TNS 0.000, hold at fast WNS -0.050 TNS -0.072,
        hold with scan free -0.050, slew 23, capacitance 0, fanout 4, clock pins over 0.30 ns 4
   eco: clock net clknet_4_5__leaf_clock_trunk_029442, 4 sinks moved to a copy of clkbuf_4_5__f_clock_trunk_029442 at the same depth
   eco: round 1, setup at slow WNS 0.134 TNS 0.000, hold at fast WNS 0.008 TNS 0.000,
        hold with scan free 0.007, slew 0, capacitance 0, fanout 0, clock pins over 0.30 ns 0

The four slow sinks are the capture and memory clock gates of banks 2 and 3.
Hold at fast ends 7.5 ps above zero, on an SRAM address pin and a scan input
of banks 2 and 3, where the hold repair's 50 ps margin did not survive the
reroute. It is met, but with less room than on the earlier closing builds.

The flow's report on the final database:

.. code-block:: text

   slow   setup WNS    0.134 ns  TNS     0.000 ns
   slow   hold  WNS    0.229 ns  TNS     0.000 ns
   fast   setup WNS    2.287 ns  TNS     0.000 ns
   fast   hold  WNS    0.008 ns  TNS     0.000 ns

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - check
     - first closing build (runs/18)
     - this build
     - limit
   * - clock insertion, latest
     - 2.531 ns
     - 2.166 ns
     - 2.7 ns
   * - spread of insertion
     - 0.517 ns
     - 0.396 ns
     - 0.6 ns
   * - register-pair skew with CRPR
     - 0.548 ns
     - 0.404 ns
     - 0.6 ns
   * - levels, ``clk``
     - 7 to 13
     - 11 for all 6,115 sinks
     - equal
   * - port-register window
     - 0.215 ns
     - 0.169 ns
     - 0.5 ns
   * - hold-buffer share
     - 0.94% (451 cells)
     - 0.40% (188 cells, 3,070 um2)
     - under 8%
   * - standard cells, final utilization
     - 43,105, 65.31%
     - 42,836, 65.08%
     -
   * - scan shift, four-state, floorplan, outline
     - pass
     - pass
     -

Sign-off
--------

``make signoff`` at commit 0c78108 passed every own script and the hand-off
checks, and ``signoff run signoff/vtx.toml --record`` ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 84 s
   PASS  clocks       16 of 16 items passed, 157 s
   PASS  lvs          10 of 10 items passed, 537 s
   PASS  drc          3 of 3 items passed, 3748 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vtx: 30 passed; not applicable: frozen, levels, faults, record

Its ``runs/signoff.csv`` equals the one committed at 7159229 by a run of
every group but DRC and LVS on the same database. Every group's line is in
``runs/excerpts/closing3_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slow
     - typical
     - fast
   * - setup, ``func``
     - +0.132 ns
     - +1.513 ns
     - +2.284 ns
   * - hold, ``func``
     - +0.229 ns
     - +0.089 ns
     - +0.0075 ns
   * - setup, ``shift``
     - +5.237 ns
     - +5.996 ns
     - +6.421 ns
   * - hold, ``shift``
     - +0.242 ns
     - +0.089 ns
     - +0.0077 ns
   * - slew, capacitance, fanout pins over
     - 0
     - 0
     - 0

No path has negative slack, so every TNS is 0. Sign-off's own clock figures
are 0.378 ns of skew, 0.161 ns of port skew and 89.5 ps of worst clock slew
at typical (limit 150 ps).

Release
-------

``signoff run signoff/vtx.toml --release`` ran at commit 7159229 on the same
database, with the pending list empty, and ended SIGNOFF PASS with 31 groups
passed (``runs/excerpts/release_signoff.txt``). As the command does for a
release of over 10,000 cells, its DRC left the kit's extra rules out (517 s);
the ``make signoff`` run above ran them. The ``record`` group compared the
release's figures with ``runs/signoff.csv`` and passed 20 of 20.

Not run or not checked
----------------------

- Density is not checked by the sign-off command's DRC, and the SRAMs are
  black boxes in DRC and LVS.
- The own clock check reads the functional mode only.
- Hold at fast is met by 7.5 ps (``func``) and 7.7 ps (``shift``), on an
  SRAM address pin and a scan input of banks 2 and 3.

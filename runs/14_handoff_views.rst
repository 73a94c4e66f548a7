Hand-off views
==============

``make handoff FLOW_BUILD=build/flowE`` on the checkout of commit c44094e,
with the hand-off scripts that this record brings in, and last at commit
4d6f310, whose constraints, RC scaling and RTL are the same. The database is the
routed layout of the repair-margins run (run record *Whole sign-off run of
the anchored layout*, section *Next step tried: repair margins*), the best
routed layout so far. Every OpenROAD session ran at two threads, and the
whole build took 3 min 32 s from an empty ``build/handoff``.

.. code-block:: text

   handoff: vtx.lef read back, 167 pins, 293 obstruction boxes
   vtx_rc: build/handoff/vtx.slow.spef read for corner slow (C_UNIT 1.12 PF)
   vtx_rc: build/handoff/vtx.fast.spef read for corner fast (C_UNIT 0.88 PF)
   handoff_sdc: 324 port delays moved to the clock ports      (each mode and corner)
   func, slow:  worst slack max -0.455      func, fast:  worst slack min -0.006
   PORT-CHECK PASS: 29 ports (165 bits) and supplies ['VDD', 'VSS'] agree in 4 views
   VIEW-TIMING PASS: every port check agrees within 1 ps or 1%

The worst slacks equal those of the partial sign-off of this layout
(-0.45508 ns setup at slow, -0.006357 ns hold at fast), so one extraction
with the flow's rules, scaled by corner, times the block as sign-off does.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
   * - GDS
     - ``vtx.gds``
     - 59,640,038 bytes
   * - abstract
     - ``vtx.lef``
     - 46,488 bytes
   * - Liberty, slow
     - ``vtx_slow_1p08V_125C.lib``
     - 115,637 bytes
   * - Liberty, fast
     - ``vtx_fast_1p32V_m40C.lib``
     - 115,623 bytes
   * - netlist
     - ``vtx.v``
     - 5,874,749 bytes
   * - netlist with physical cells
     - ``vtx.physical.v``
     - 19,527,869 bytes
   * - SPEF, slow and fast
     - ``vtx.slow.spef``, ``vtx.fast.spef``
     - 46,600,709 bytes each
   * - constraints, each mode and corner
     - ``vtx_func.*.sdc``, ``vtx_shift.*.sdc``
     - 46,393 to 46,557 bytes

Three things of the tool's output are changed on the way. The abstract's
obstruction on each layer is cut back from the pins on it by the layer's
spacing, since the tool covers the pins too. The timing model's VDD and VSS,
which it writes as plain inputs, become supply pins with a voltage map, so
that a netlist without supplies links to the view. Its cell area, written
without a semicolon, becomes the die's area.

Views against the block
-----------------------

In each corner's Liberty session the block is timed at its ports, flat, with
the SPEF of that corner and the timing model's constraints. A second session
reads the view alone, under a top that wires each port to the view's pin of
the same name, with the same constraints. ``scripts/view_timing.py`` then
compares every input's setup and hold time at the clock port and every
output's clock to output time, 271 figures a corner, and fails on any that
differ by more than 1 ps or 1% of the block's figure.

The first build missed that by up to 46 ps, and the script failed on it
(then with a bound of 5 ps or 1%):

.. code-block:: text

   VIEW-TIMING FAIL: 165 port checks differ by more than 5 ps or 1%

Three causes were found:

- Port loads that are set after the SPEF is read are timed wrongly until the
  SPEF is read again. The block's clock to output of ``hrdata[7]`` at slow
  read 1.215 ns with the loads set after the SPEF and 1.261 ns with them set
  before. The timing model's own load steps leave the port nets in the same
  state. The constraints are now read first, the model written next, and the
  SPEF read again before the block is timed.
- The timing model counts each input's driving cell into the input's setup
  and hold times, as it does a clock port's into every arc, and the view's
  reader counts its own driver again. ``haddr[1]`` read 21.5 ps more setup and
  21.4 ps less hold in the view than in the block at slow. The model's
  constraints now drive no port, clock or data.
- The timing model comes out the same with and without the constraints'
  derates, so the views are nominal, and they are held to the block's timing
  without derates. The same pair with the mode's derates in both sessions is
  reported beside it and does not count.

Clearing the outputs' pin capacitance, which looked like a double load in the
first build, was also tried. It gave differences of -49 to +41 ps, because the
capacitance was right once the loads were timed right, and it was dropped.

Largest differences, view less block, in ps (port in parentheses):

.. list-table::
   :header-rows: 1

   * - build
     - corner
     - input setup
     - input hold
     - clock to output, max
     - clock to output, min
   * - first, without derates
     - slow
     - +21.5 (``haddr[1]``)
     - -21.4 (``haddr[1]``)
     - +46.1 (``hrdata[7]``)
     - +41.1 (``hrdata[7]``)
   * - first, without derates
     - fast
     - +7.6 (``haddr[1]``)
     - -7.6 (``haddr[1]``)
     - +19.3 (``hrdata[2]``)
     - +17.0 (``hrdata[2]``)
   * - final, without derates
     - slow
     - +0.1 (``hwdata[2]``)
     - +0.1 (``trk_class[0]``)
     - -0.7 (``hrdata[3]``)
     - -0.7 (``hrdata[3]``)
   * - final, without derates
     - fast
     - -0.1 (``hwdata[17]``)
     - -0.1 (``trk_weight[4]``)
     - -0.6 (``hrdata[3]``)
     - -0.6 (``hrdata[3]``)
   * - final, with derates (reported only)
     - slow
     - -189.5 (``trk_valid``)
     - -133.1 (``trk_weight[2]``)
     - -0.8 (``hrdata[1]``)
     - -0.7 (``hrdata[4]``)
   * - final, with derates (reported only)
     - fast
     - -79.7 (``trk_valid``)
     - -58.9 (``trk_z0[9]``)
     - -0.7 (``hrdata[3]``)
     - -0.6 (``hrdata[3]``)

With derates, clock to output still agrees, since it is made only of cell and
wire delays, which the reader derates as the block does. Setup and hold
times are checks, which derates leave alone, so the views read up to 190 ps
less setup and 133 ps less hold than the block does with OCV. The
integration notes give that margin to the chip. ``rst_n`` agrees as a figure,
but its slack does not (6.09 ns in the block, 7.89 ns in the view at slow),
because the block bounds it by one core period with clock latency ignored,
which the view's setup arc cannot carry.

Port check and rebuilt views
----------------------------

``scripts/port_check.py`` passes on the built LEF, both Liberty views and the
netlist, and on the committed views against the RTL (``make
port-check-views``). ``make port-check-bad`` sees it fail on two edited
copies:

.. code-block:: text

   build/port-check/vtx.lef: trk_last is output, rtl/vtx.sv has input
   PORT-CHECK FAIL: 1 differences between 4 views
   PORT-CHECK FAIL: build/port-check/vtx_fast_1p32V_m40C.lib: bus res_z0 declares 12 bits and has 11 pins

After a build from an empty folder, ``signoff run signoff/vtx.toml --only
rebuilt``:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
           pass views/vtx.lef: equals build/handoff/vtx.lef
           pass views/vtx_fast_1p32V_m40C.lib: 0 entries differ from build/handoff/vtx_fast_1p32V_m40C.lib
           pass views/vtx_slow_1p08V_125C.lib: 0 entries differ from build/handoff/vtx_slow_1p08V_125C.lib

The boundary constraints of both modes and corners were read back under the
view's top without an error. The only untimed ends are the outputs that the
block holds constant and the view's ``rst_n`` pin, which has no input delay
in either mode.

Not checked
-----------

- No chip-level route or DRC has used the abstract. Its pins and boxes were
  read back against the database, and its obstructions were checked only to
  leave TopMetal2 free.
- No view was written at the typical corner.
- The views come from a layout that misses setup by 0.455 ns and hold by
  6 ps at fast, so they must be built again from the closing run's database.

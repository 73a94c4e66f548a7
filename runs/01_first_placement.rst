First placement of the full design
==================================

Commit 012b490, ``make flow-place``, ``PEAK_DEPTH`` = 40, 8 threads.

Synthesis gave 31,340 cells, 2,447 of them ABC buffers that the floorplan
removes, and 6,806 flops. The outline script sized the core at
1783.68 x 1372.14 um from 523,986 um2 of cells and 770,133 um2 of SRAM.

Placement held 41,482 instances. Of those, 6,731 are ``sg13g2_tiehi`` and
1,531 ``sg13g2_tielo`` cells: every flop of the library has a reset pin, and
each register without a reset gets its own tie cell on ``RESET_B``. Placement
repair added about 4,400 buffers.

.. code-block:: text

   detailedplace__timing__setup__ws   -0.354
   detailedplace__timing__setup__tns  -2.83
   detailedplace__design__instance__count  41482

Setup at the slow corner with ideal clocks was within the -0.36 ns bound.
Because the cell count was well above 31,000, we set ``PEAK_DEPTH`` to 32,
the lower end of the accepted range (next record).

Two script faults showed up only on the real netlist and were fixed before
this run: the scan stitcher read ``TIEHI_CELL_AND_PORT``, which the flow
erases at placement, and asked Liberty for one cell where two corners give
two. The stitcher is sourced inside a procedure, so its shared names are now
declared global.

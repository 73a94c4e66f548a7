Placement at PEAK_DEPTH 32
==========================

Commit 2006306 (``PEAK_DEPTH`` = 32), ``make flow-place``.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 40
     - depth 32
   * - cells after synthesis
     - 31,340
     - 29,821
   * - placed instances
     - 41,482
     - 39,039
   * - core (um)
     - 1783.68 x 1372.14
     - 1759.20 x 1353.24
   * - setup WNS at placement (ns)
     - -0.354
     - -0.137
   * - setup TNS (ns)
     - -2.83
     - -2.36

Every step of eight slots costs about 1,600 cells, so 32 is the setting
nearest 31,000 placed cells. The block stays about 8,000 cells above that
figure, almost all of them tie cells. The generated test cases do not depend
on the depth, and the bench passed unchanged.

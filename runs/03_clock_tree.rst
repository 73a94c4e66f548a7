Clock tree settings
===================

The first tree was built on the depth-40 placement with the stock settings
and clusters of eight (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100).

.. code-block:: text

   [INFO CTS-0102]  Path depth 10 - 10
   latency 2.65 .. 3.48 ns, skew 0.83 ns (slow corner, placement parasitics)
   worst slack max -0.55, tns max -50.42 (after repair)

The root tree ran buffers every 100 um, ten levels deep, and added delay
buffers to balance, so the clock gates saw the clock at 1.8 ns and their
flops at up to 3.5 ns. We tried the tree builder alone on that placement with
two settings, each for a stated reason:

.. list-table::
   :header-rows: 1

   * - setting
     - insertion (ns)
     - skew (ns)
   * - buffers 300 um apart, ``-balance_levels``
     - 2.02 to 2.49
     - 0.47
   * - buffers 300 um apart, clusters 60 um across
     - 2.74 to 3.38
     - 0.64

The first setting went into ``CTS_ARGS``. On the depth-32 placement it gave
1.91 to 2.54 ns of insertion and 0.63 ns of skew as OpenSTA reports it (late
maximum less early minimum, with the 5% derates). The own clock script reads
0.43 ns over the late arrivals alone. Sinks sit at 8 to 14 gate and buffer
levels, so the rule of equal depth is not met yet.

After that tree the setup WNS was -0.48 ns. Every failing endpoint but one
was the enable of a peak-list slot gate, reached from ``res_ready`` through
the stall. A free slot can be written again in every stall cycle with the
same entry, so the stall was taken out of the slot enables (commit 2006306).
With that change the tree stage ended with setup and hold met at the slow
corner (worst slack 0.05 ns, TNS 0).

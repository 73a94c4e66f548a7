First detailed route
====================

Commit fc1286d, ``make flow-final``, 8 threads.

Global route ended with 185 overflow, passed to the detailed router. The
flow's timing after global route, with global-route parasitics:

.. code-block:: text

   globalroute__timing__setup__ws  -4.5297   tns -115.236
   globalroute__timing__hold__ws   -1.4442   tns  -57.2603

The worst setup path ends on ``A_ADDR[1]`` of a bank 1 SRAM: two
``sg13g2_buf_1`` placement buffers drive long nets, the slew at the pin is
4.2 ns, and the SRAM's setup time grows to 3.06 ns with it. The worst hold
path is a scan path into bank 3 whose capture clock comes from a clock gate
driving 0.27 pF with 1.7 ns of slew. Both are nets that must go around an
SRAM row through the spine. With placement parasitics and the committed
constraints the same database met setup at the slow corner, so the loss is
in those detours.

A copy with the repair after global route switched on (the incremental
routes now keep the overflow) reached -2.76 ns setup (26 endpoints, TNS
-16.7 ns) and -1.44 ns hold (16 endpoints). Repair cannot shorten the
detours, so the cause has to be removed in placement, by keeping each bank's
pipeline in its channel.

Detailed routing took 35 minutes and came down from 5,548 markers after the
first iteration to 2, where it stayed from iteration 35 to 64. It then found
101 antenna violations, and antenna repair reroutes.

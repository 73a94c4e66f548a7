Whole sign-off run of the anchored layout
=========================================

``signoff run signoff/vtx.toml --record`` at commit 6bc34b2, both modes, all
three corners, on the routed database and GDS of the flow of commit df5cce3
(bank anchors, step C of record 09). The flow ran in a build folder of its
own from the floorplan database of the first flow, with ``set_max_fanout 8``
added to its constraints; synthesis and floorplan inputs are otherwise those
of the committed flow, and ``make outline-check`` passes on its netlist. Its
results were then copied into ``build/flow``.

Flow figures (ORFS reports, slow corner):

.. code-block:: text

   global route     overflow 0 (Total 1398109 355594 25.43% 0 / 0 / 0), 7 min 43 s
                    setup repair ends at +0.044 ns, hold repair at +0.051 ns
                    final report after the last reroute: WNS -0.22, TNS -1.91 ns
   detailed route   0 violations; antenna repair 163 diodes, then 0 violations
   finish           WNS -0.57 ns, TNS -32.09 ns (extracted), hold met

Sign-off items (the tool's own lines, shortened):

.. code-block:: text

   PASS  lock, design, size, bench (12 of 12), placement, crossings, antenna,
         coverage, grid, equiv, parasitics, macros, corners, gatesim (16 of
         16), mutants, constrained, exceptions, sdc, power, rtl, ir
   OPEN  structure    6 of 7: constant output res_z0[0] not listed
   OPEN  electrical   9 of 19: 51 slew and 9 capacitance pins over at slow
   FAIL  slack        41 of 43: setup -1.1851 ns at slow, 160 of 12972
                      endpoints, 102.4 ns in all; hold row stale
   FAIL  clocks       16 of 17: only the stale clock-slew row
   FAIL  routing      6 of 7: only the stale row
   FAIL  lvs          10 of 11: only the stale shorts row

Against record 08: setup from -3.238 to -1.185 ns (204 to 160 endpoints,
TNS 157.9 to 102.4 ns), hold from -1.386 ns to met at every corner, slew
pins from 221 to 51 and capacitance pins from 46 to 9, clock-buffer fanout
and clock slew met, and the Metal5 short and the LVS short gone.

Worst setup path (slow corner, func): ``u_kernel.req_valid[2]`` to
``u_scan.g_touched[0].rows[48]``, 1.185 ns short. The flop drives 147 fF
(0.93 ns slew), and an ``sg13g2_nor3_1`` on the way drives 144 fF with
2.79 ns of slew and 2.48 ns of delay. The worst slew pins are the loads of
``_30388_`` and ``_30407_`` (2.83 ns against 2.51 ns) and the address pin
``A_ADDR[6]`` of the bank 2, buffer 0 SRAM (0.917 ns against 0.595 ns). So
the remaining misses are cells sized for the global-route parasitics that
drive more after extraction: the work of the ECO stage (record 10).

Own scripts on the same database:

.. code-block:: text

   scan shift       8 chains, 936 bits each, 0 errors
   four-state       221 clk and 125 hclk cycles after reset, 922 values, 0 errors
   clock            insertion 2.018 to 2.528 ns, skew 0.510 ns (0.702 late less
                    early), port window 0.183 ns; levels 8 to 15: FAIL
   hold share       441 hold cells, 7,230 um2, 0.95%
   utilization      standard cells 764,628 um2, 64.65% with the SRAMs;
                    starting utilization 53.08%
   floorplan        34 of 34 items
   outline          core and die equal to the frozen outline

Pictures: ``anchored_final_layout.png``, ``anchored_final_placement.png``,
``anchored_final_congestion.png``.

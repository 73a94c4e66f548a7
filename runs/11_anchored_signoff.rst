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
   PASS  drc          3 of 3 items passed, 6998 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        2 of 2
   N/A   rebuilt, frozen, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF FAIL vtx (not signed off): 23 passed; failed: routing, lvs, slack,
   clocks; open: structure, electrical

The run's own figures: setup slack -1.1851 ns, hold slack +0.015 ns, cell
area 765,560 um2, wire length 2,607 mm, power 37.758 mW, 26,901 timed
endpoints. Routing, LVS and clocks failed only on their pending rows, which
no longer fail; those rows, and the hold row, were then removed. The
constant output ``res_z0[0]`` (a bin centre is 4b + 2 in z0 units) is now
under ``[[allow]]``. With the pending list as it now stands, the misses of
this layout are setup at the slow corner and the electrical items, plus the
own clock-depth check.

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

Next step tried: the sign-off's wire capacitance in the flow
-------------------------------------------------------------

Sign-off reads the extraction rules' capacitance times 1.12 at the slow
corner, the flow the platform's nominal values. A copy of the flow from
global placement, with the platform's layer values rescaled by corner (1.12
at slow, 0.88 at fast, through ``LAYER_PARASITICS_FILE``), was judged at the
tree and at global route:

.. code-block:: text

   after the tree       setup -0.19 ns, TNS -16.30 ns (step C: +0.06 ns)
   anchor spine moves   670 cells (step C: 88); 139 nets round an SRAM row
   global route         Total 1398109 519115 37.13% 13 / 10 / 11859
                        (step C: 355594, 25.43%, no overflow)

The second placement came out with more nets round the rows, and global
route with 46% more demand and 11,859 overflow, so the run was stopped at
global route and the change was not kept. The sizing of the misses above
for the sign-off's capacitance stays open, to be tried in repair alone
(after the tree and at global route) rather than in placement.

Next step tried: repair margins
-------------------------------

A copy of the flow from the same global placement with ``SLEW_MARGIN = 20``,
``CAP_MARGIN = 20`` and ``SETUP_SLACK_MARGIN = 0.3`` (hold margin unchanged),
set on make's command line:

.. code-block:: text

   after the tree       setup +0.23 ns, TNS 0, hold +0.05 ns
   global route         Total 1398109 356171 25.48% 0 / 0 / 0
                        setup repair: 285 endpoints, ends at +0.306 ns
                        hold repair: 209 endpoints, 11 hold buffers, +0.050 ns
                        final report: WNS 0.00 ns, TNS 0.00 ns
                        (step C: WNS -0.22 ns, TNS -1.91 ns)
   design area          1,535,975 um2 (65%), as step C

This is kept as the next run's settings (``flow/config.mk`` of commit
7f70227). The layout was then routed (0 violations after an antenna round;
the flow's finish report, nominal extraction: WNS 0.00, TNS 0.00 ns), and a
partial sign-off ran on it, ``signoff run signoff/vtx.toml --only
slack,electrical,clocks -D variant=margins`` (SIGNOFF PARTIAL by rule; the
tool printed FAIL for the groups run), at commit 7f70227:

.. code-block:: text

   OPEN  electrical   15 of 19: 7 slew pins over at slow (worst 2.674 ns
                      against 2.507 ns), 2 capacitance pins (330 fF); typical
                      and fast clean
   FAIL  slack        40 of 42: setup -0.45508 ns at slow, 122 of 12972
                      endpoints, 28.04 ns in all; hold -0.006357 ns at fast on
                      one endpoint (bank 1 a3_word[1] to SRAM B_ADDR[1])
   PASS  clocks       16 of 16

Against the whole run above: setup -1.185 to -0.455 ns, TNS 102.4 to
28.0 ns, slew pins 51 to 7, capacitance pins 9 to 2, with one new hold miss
of 6 ps at fast. No whole run has been made of this layout.

Bank anchors and the second global placement
============================================

Cause
-----

Every miss of the first whole sign-off run (record 08) came from nets that
join a channel to the middle band at an x beside the SRAMs rather than in
the spine. The SRAMs block Metal1 to Metal4, so such a net must go round its
row through the spine, which the placer's wire length and the placement
parasitics do not see. Global routing showed it as overflow where it did not
detour, and as weak placement buffers on 400 to 500 fF where it did.

The worst failing paths of record 08, grouped by start and end (slow corner,
the sign-off's extracted parasitics of that layout read by
``scripts/analysis/failing_paths.tcl``; 199 failing endpoints):

.. code-block:: text

   -3.238  25  u_scan.scan_read_valid -> SRAM A_ADDR (all banks)
   -2.137  16  bank a2_increment_low -> a3_sum
   -1.993   8  u_kernel.req_buffer -> SRAM A_MEN
   -1.772  16  u_scan.clear_buffer -> SRAM B_ADDR
   -1.570  48  bank a2_from_sram_0 -> a3_sum
   -1.337   2  res_ready -> bank clock gate enables

Their signoff max-fanout report also listed nets of fanout 37, 26 and 24
that repair had left, and 13 clock-tree root buffers that drive 16 or 32
leaf buffers.

Steps
-----

Each step was judged at placement and global route in a build folder of its
own, from the floorplan database of the first flow with ``set_max_fanout 8``
added to its constraints.

A. Bank registers fixed in their channels at the x of a first placement,
   capture registers at their SRAM pins, then global placement again:
   global route overflow rose to 2,395, almost all on cells of capacity zero
   over the west SRAMs. The kernel had been pulled west of the spine by the
   bank registers, and its request nets crossed the rows (42 such nets over
   the bank 1 row alone).

B. As A, but bank registers spread across the spine (the plan's "adders and
   forwarding at the spine"), the cells that drive SRAM inputs fixed at
   their pins, the kernel's request registers in the spine beside the rows
   of their banks, and the scan's row-compare registers in the spine of the
   middle band: overflow 33. After the tree, setup and hold were met with
   the 0.05 ns margins. At global route, before repair, setup was -2.41 ns
   over 1,379 endpoints; repair reached -0.49 ns, and the final report, on
   the rerouted nets, -2.73 ns. Merge logic had spilled from the full middle
   band into the channel ends and went round the rows.

C. As B, with the channels beside the SRAMs (beyond 150 um of the spine) and
   the south and north bands beside the SRAMs kept out for the second
   placement only, then every cell on a net of up to 16 pins that still has
   pins on both sides of a row moved to the nearest spine edge (88 cells):

.. code-block:: text

   nets that must go round an SRAM row, at placement (scripts/analysis/detour_nets.tcl)
   first flow (record 08)   263 nets, 118 mm of detour
   step A                   272 nets, 142 mm
   step B                   159 nets,  97 mm
   step C                    40 nets,   9 mm (most of them scan-chain links)

   global route, step C
   Total          1398109        355594           25.43%             0 /  0 /  0
   setup repair at global route: 135 endpoints, ends at +0.044 ns
   hold repair at global route: 257 endpoints, ends at +0.051 ns
   final global-route report: WNS -0.22 ns, TNS -1.91 ns (after the last reroute)

The worst path of step C at global route is ``scan_en`` to a peak-list clock
gate's test enable through nine placement buffers, a path that the flow
times because it leaves the test inputs free.

Step C is the committed flow (``flow/anchor.tcl``). With it, global routing
takes 8 minutes in place of 32 and has no overflow.

Also in this change
-------------------

- ``set_max_fanout 8`` in both modes' constraints, so that repair keeps the
  cells' Liberty limit.
- ``flow/clock_fanout.tcl`` after the tree: each clock driver with more than
  eight loads gets a level of buffers, one for each group of up to eight
  loads, grouped by location (13 roots with 16 or 32 loads on the first
  flow).
- Repair at global route is on again.
- ``flow/eco.tcl``: a scripted ECO on the routed database (record 10).

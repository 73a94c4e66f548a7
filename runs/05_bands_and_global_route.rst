Smaller channels, no clock spacing rule, global route converges
===============================================================

The channels went from 130 to 100 um and the north band from 110 to 60 um,
with a target density of 0.7 (record 04). Nets crossing the SRAM rows fell
from 657 and 1,280 to 427 and 534. Global route still ran 30 extra iterations
at a time, then dropped the double-spacing rule of a few clock nets and
started again. After four such rounds (about 40 minutes) it was stopped.

Two changes followed, both for that cause:

- The tree is built with ``-apply_ndr none``, so global route has no rule to
  drop and ends after its 30 iterations.
- ``flow/route_layers.tcl`` eases the adjustments at global route to 0.45 on
  Metal2, 0.35 on Metal3 and 0.1 above. The placer keeps the floorplan's
  values. The spine has only Metal2 and Metal4 to carry the vertical wires
  between the channels and the middle band.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          216362         88765           41.03%             0 /  1 / 40
   Metal3          344604        146001           42.37%             2 /  0 / 28
   Metal4          358076         48843           13.64%             1 /  2 / 24
   Metal5          479067         64787           13.52%             4 /  0 / 93
   Total          1398109        348396           24.92%             7 /  3 / 185
   Global routing runtime = 00:03:27

The remaining 185 overflow sits at the SRAM pin strips and over the west
bank 2 SRAM, where bank 2's pipeline was placed in the middle band below the
row. ``-allow_congestion`` passes it to the detailed router.

Bank fences (not kept)
----------------------

We also tried exclusive regions that hold each pair of banks in its channel,
with hierarchical synthesis so that every cell carries its unit's name. The
global placer diverged at once in both regions (GPL-0305, overflow stuck at
1.23), at the skip-IO step and again at the main step. ``flow/fences.tcl``
stays in the repository, unused by the flow, for a later attempt.

Pictures of this placement (``scripts/picture.tcl``): ``place_placement.png``
and ``place_congestion.png`` (the placement's congestion estimate). The
second shows the pin strips of the channels and the spine as the busiest
regions.

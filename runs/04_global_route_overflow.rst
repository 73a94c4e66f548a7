Global route overflow across the SRAM rows
==========================================

Global route of the depth-32 placement (before the slot-enable change) ran
30 extra iterations twice without removing overflow and was stopped. The
congestion report after 20 iterations, summed over 100 um tiles:

.. code-block:: text

   overflow: vertical 5,143, horizontal 1,278
   rows y = 300..500 and 800..1000 (bank 1 and bank 2 SRAM rows), whole width
   hot spot x = 1000..1100, y = 800..1200 (east side of the spine)

The SRAMs block Metal1 to Metal4, so every vertical wire between a channel
and the middle band must pass through the 353 um spine. That gives about
1,070 vertical tracks after the layer adjustments. We counted the nets whose
pins lie on both sides of a row: 657 across the bank 1 row and 1,280 across
the bank 2 row. The middle band, 369 um high, could not hold the 555,000 um2
of scan, peak list, merge and kernel logic at a density of 0.6, and about
1,200 peak-list and 300 scan cells spilled north through the spine into
channel B.

A placement at a target density of 0.8 cut the bank 1 row to 250 crossing
nets but left 1,249 at the bank 2 row. A global route with the Metal2 and
Metal3 adjustments eased to 0.35 still did not converge after 35 iterations.

The fix is in the floorplan: the bank logic needs only about 50,000 um2 a
channel and ``vtx_regs`` about 20,000 um2, so the channels go from 130 to
100 um and the north band from 110 to 60 um. The middle band grows to about
485 um, enough for the middle logic at about 65%, and the target density is
0.7.

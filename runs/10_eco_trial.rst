ECO on the routed database: first trial
=======================================

``flow/eco.tcl`` was tried on the routed database of step B of record 09
(anchors without the keep-outs), in the ``eco`` flow variant:

.. code-block:: text

   eco: before repair, extracted
   worst slack max -2.271
   worst slack min -0.012
   tns max -93.871

   repair_design: 16 slew, 13 fanout and 10 capacitance violations;
                  22 buffers inserted in 37 nets, 6 cells resized
   setup repair:  67 endpoints, ends at +0.108 ns (0.05 ns margin)
   hold repair:   272 endpoints, 272 hold buffers, ends at +0.050 ns

The repair itself works on the extracted parasitics. The routing after it
does not yet:

- First run, with the wires of the 608 touched nets removed: the detailed
  router stopped on reading the remaining wires, ``DRT-1010 Unsupported
  non-orthogonal wire`` on nets at SRAM pins (y 208.66, 310.09, 1164.37 um)
  and at a port (``scan_out[6]``), all off the track grid.
- Second run, with the wires of all nets at SRAM and port pins removed as
  well (3,735 nets): the router's first pass reported 440,262 violations and
  439,306 after the next, and the run was stopped.

So the ECO stage is not in the chain to the final database (``flow/flow.mk``
builds it as ``flow-eco`` only), and sign-off reads the routed database
without it. Not tried yet, and next: removing every wire and routing all nets
again from the incremental global route's guides, and finding why the
remaining wires conflict with the new ones (the stock fill cells were removed
before the edits and the unchanged cells locked; the supply connections were
not yet rebuilt at the time of routing).

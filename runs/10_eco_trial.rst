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

Third trial, on the routed database of step C (the layout signed off in
record 11), with every signal wire removed after the edits and all nets
routed again from the incremental global route's guides (``flow/eco.tcl`` of
the commit after 6bc34b2):

.. code-block:: text

   eco: before repair, extracted        WNS -0.568  TNS -32.089  hold +0.014
   repair_design: 6 slew, 7 fanout, 7 capacitance; 13 buffers in 20 nets
   setup repair:  100 endpoints, ends at +0.111 ns
   hold repair:   97 endpoints, 97 hold buffers, ends at +0.050 ns
   detailed route from the guides: 16,710 violations at first, 0 at the end;
                  antenna rounds, then 0
   eco: after repair and routing, extracted
                                        WNS -1.026  TNS -35.210  hold +0.044

The electrical misses fell (the flow's report: 11 slew, 7 capacitance and 1
fanout pin against 23 lines before), but setup came out worse than before
the ECO: routing every net again gives other parasitics than those that the
repair was judged on, so the repair did not carry over. This layout is not
used.

So the ECO stage is not in the chain to the final database (``flow/flow.mk``
builds it as ``flow-eco`` only), and sign-off reads the routed database
without it. Still open: a metal-only or truly incremental reroute, for which
the cause of the 440,000 violations of the second trial (wires kept beside
new ones) must be found first.

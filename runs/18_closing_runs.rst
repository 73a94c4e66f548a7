Closing runs
============

We built the block from a clean checkout in a build folder of its own, at
8 threads, and ran ``make signoff`` on the result. The first closing run found
three faults in the ECO stage and one clock pin over sign-off's slew limit.
Each fix went into ``flow/eco.tcl`` and the build restarted from the ECO
stage, the first stage whose inputs changed.

First closing build
-------------------

The clean clone at commit 93ab813 ran synthesis to detailed routing in
70 minutes: placement 10 minutes, clock tree 4, global route 15, detailed
route 39. Global route left 39 overflows after its first pass (36 on Metal5),
and detailed routing ended with 0 violations. The ECO stage found the routed
database with setup met and three electrical classes open:

.. code-block:: text

   eco: round 0, setup at slow WNS 0.423 TNS 0.000, hold at fast WNS -0.020 TNS -0.046,
        hold with scan free -0.020, slew 29, capacitance 0, fanout 2

ECO faults
----------

- Round 1 cleared hold, the fanout pins and 28 of the 29 slew pins, but
  missed setup by 64 ps on the two bank capture-gate enables. The fanout
  repair on the stall net (``res_ready``) had sized a ``sg13g2_buf_2`` on the
  placement estimate, and once routed it drove 233 fF with a 0.74 ns edge.
  The stage stopped because the round was worse than the one before, and kept
  the unrepaired database. Now rounds go on until one is clean, and the best
  routed round is kept (commit 7313eab).
- Round 2 then repaired setup (+0.413 ns), but round 3 stopped with
  ``RSZ-0074 Failed to build tree from global routes`` on a net that round 2
  had changed. The resizer was left on global-route estimates after the
  incremental routing of round 2. Every measurement now sets placement
  estimates again before it reads the SPEF, as round 1 does.
- One SRAM address pin (bank 2, ``B_ADDR[5]``) stayed at 0.65 ns against the
  SRAM view's 0.60 ns through two rounds of ``repair_design``. Its driver is an
  ``sg13g2_o21ai_1`` whose edge comes from its input, a chain of placement
  buffers at 0.6 to 0.9 ns. Input pins still over their limit now get a
  ``sg13g2_buf_4`` at the pin. On that round's database a probe read setup
  +2.10 ns and hold +0.175 ns on the path after the buffer. Both fixes are in
  commit 4dc2680.

With these fixes round 2 was clean and was kept:

.. code-block:: text

   eco: round 1, setup at slow WNS -0.064 TNS -0.129, hold at fast WNS 0.049 TNS 0.000,
        hold with scan free 0.049, slew 0, capacitance 0, fanout 0
   eco: round 2, setup at slow WNS 0.413 TNS 0.000, hold at fast WNS 0.050 TNS 0.000,
        hold with scan free 0.050, slew 0, capacitance 0, fanout 0
   eco: round 2 kept (5_4_eco_2), 1850 s in all

Sign-off of the first closing build
-----------------------------------

The views of that final database were committed (commit 21c4606), pulled
into the same checkout, and ``make signoff`` ran there: the own scripts, the
hand-off views and ``signoff run signoff/vtx.toml --record``. The flow's
report on the final database:

.. code-block:: text

   slow   setup WNS    0.413 ns  TNS     0.000 ns
   slow   hold  WNS    0.181 ns  TNS     0.000 ns
   fast   setup WNS    2.422 ns  TNS     0.000 ns
   fast   hold  WNS    0.050 ns  TNS     0.000 ns

Sign-off passed every group that had finished when this record was written
but one, among them slack (42 of 42), electrical (19 of 19), corners,
parasitics, routing, antenna, placement, grid, ir, lvs (SRAMs as black
boxes), equiv, gatesim, crossings, bench, coverage, mutants and rebuilt. The
clocks group failed on one pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 267 s
     fail slew/func/typ_1p20V_25C: 365.3 ps (at most 150), u_output.res_valid$_DFF_PN0_/CLK; 1 of 6237 pins over
     fail slew/shift/typ_1p20V_25C: 365.3 ps (at most 150), u_output.res_valid$_DFF_PN0_/CLK; 1 of 6237 pins over

``u_output.res_valid`` is the only register behind ``u_output.control_gate``.
The tree builder gives such a gate no tree, and the placer left the gate
573 um from its register, so an ``sg13g2_slgcp_1`` drives 98 fF with a
0.625 ns edge at slow. The flow times only slow and fast, and neither the
SDC's 0.5 ns clock transition limit nor Liberty's flagged the pin.

Own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - clock insertion, latest
     - 2.531 ns
     - 2.7 ns
   * - spread of insertion
     - 0.517 ns
     - 0.6 ns
   * - register-pair skew with CRPR
     - 0.548 ns
     - 0.6 ns
   * - levels
     - 7 to 13, missed
     - equal
   * - port-register window
     - 0.215 ns
     - 0.5 ns
   * - hold-buffer share
     - 0.94% (451 cells, 7,365 um2)
     - under 8%
   * - final utilization, standard cells
     - 65.31%, 43,105
     -
   * - scan shift, four-state, floorplan, outline
     - pass
     -

The clock slew fix
------------------

The ECO now holds register clock pins to 0.30 ns at slow. Sign-off's bar is
150 ps at typical, which the flow does not load; the failing pin read 365 ps
at typical and 625 ps at slow, and pins at 0.25 ns at slow passed. A sink
over it gets an ``sg13g2_buf_16``.

- Placed at the gate (commit c8e2f53), the buffer took the slow edge off
  the gate's output as well, and the register's clock came 0.20 ns earlier
  (1.851 ns). The clock check then failed on spread (0.681 ns) and skew
  (0.728 ns), both led by that register.
- That run also stopped once with signal 11 in the reroute of round 2, after
  the setup repair had removed a buffer. The ECO's setup repair now runs
  with ``-skip_buffer_removal`` (commit ea0f303). The crash was not reproduced
  on its own, so the link between the two is not proven.
- Placed beside its sinks (commit 63a1582), the buffer leaves the register's
  clock where the tree put it, plus its own delay.

The whole sign-off of the first closing build ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7775 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL vtx (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record

``runs/signoff.csv`` holds that run's figures, and
``runs/excerpts/closing_signoff.txt`` every group's line.

Second closing build
--------------------

The second build took the first one's routed database and ran the ECO stage
of commit 63a1582 on it in a clean checkout. Only ``flow/eco.tcl`` differs
from the first build's inputs, and the stage settings were held equal, so
every earlier stage was kept. Round 1 buffered the clock pin and one SRAM
input pin, and round 2 was clean:

.. code-block:: text

   eco: round 1, setup at slow WNS -0.057 TNS -0.114, hold at fast WNS 0.050 TNS 0.000,
        hold with scan free 0.050, slew 0, capacitance 0, fanout 0, clock pins over 0.30 ns 0
   eco: round 2, setup at slow WNS 0.288 TNS 0.000, hold at fast WNS 0.049 TNS 0.000,
        hold with scan free 0.049, slew 0, capacitance 0, fanout 0, clock pins over 0.30 ns 0
   eco: round 2 kept (5_4_eco_2), 1496 s in all

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - buffer at the gate
     - buffer beside the register
   * - setup WNS at slow (ns)
     - +0.413
     - +0.264
     - +0.288
   * - hold WNS at fast (ns)
     - +0.050
     - +0.050
     - +0.049
   * - ``u_output.res_valid`` clock arrival (ns)
     - 2.048
     - 1.851
     - not printed (the earliest sink is now another, at 2.015)
   * - insertion, latest (ns)
     - 2.531
     - 2.532
     - 2.532
   * - spread of insertion (ns)
     - 0.517
     - 0.681
     - 0.517
   * - register-pair skew (ns)
     - 0.548
     - 0.728
     - 0.532
   * - levels
     - 7 to 13
     - 8 to 13
     - 8 to 13
   * - hold buffers, share
     - 451, 0.94%
     - not read
     - 450, 0.94%
   * - standard cells, final utilization
     - 43,105, 65.31%
     - not read
     - 43,106, 65.31%

Scan shift (8 chains), four-state, floorplan, outline and utilization
checks pass on the second build. The views of its final database are
committed at 433edb8.

Sign-off of the second build ran at commit 433edb8, with every group but
DRC, and recorded its figures in ``runs/signoff.csv``
(``runs/excerpts/closing2_signoff.txt``):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 279 s
   PASS  lvs          10 of 10 items passed, 859 s
   SIGNOFF PARTIAL vtx (not signed off): 29 passed; not applicable: record; not run: frozen, drc, levels, faults

Open
----

- No whole ``make signoff`` has run on the second build, so DRC has not
  been run on it and the block is not signed off. Its layout differs from
  the first build's, whose DRC was clean, by the ECO's edits: 131 nets
  rerouted in round 1 and 14 in round 2.
- The second build kept the first build's stages up to detailed routing by
  holding the checkout's file dates below the built databases and the stage
  settings equal. A clean rebuild at one commit has not been run for it.
- Equal clock depth is missed (8 to 13 levels). The trunk of run record 17
  is now in the flow and has not been through a closing run.
- The clock gate of ``u_output.res_valid`` still drives 573 um of wire with a
  0.625 ns edge at slow, now into the ECO's buffer, which sign-off's clock-pin
  check does not read. The trunk's padding puts a buffer below that gate.

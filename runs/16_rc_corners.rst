Sign-off's RC corners in the flow
=================================

Cause
-----

The flow timed the slow corner with the platform's nominal wire values,
while sign-off extracts with the flow's rules and reads the capacitance at
1.12 times (max RC) at slow and 0.88 times (min RC) at fast. The margins of
commit 7f70227 stood in for that difference and left setup 0.455 ns short.
Grouped by unit, the 122 failing endpoints of that layout were all but one
kernel requests into the scan unit's touched-row masks (121 endpoints, TNS
27.97 ns), with one scan to peak-list path (76 ps). The worst path ran
``u_kernel.req_valid[3]`` through an ``sg13g2_inv_1``, an ``sg13g2_nor2_1``,
an ``sg13g2_inv_1`` and an ``sg13g2_nor3_1``, each on 70 to 120 fF with edges
of 0.6 to 1.5 ns, which the library's 2.51 ns transition limit allowed.

Fix
---

- ``flow/layer_rc.tcl`` reads the platform's layer and wire values at run time
  and applies them per corner with sign-off's capacitance scale. It is loaded
  through ``LAYER_PARASITICS_FILE`` from the clock tree on. Placement keeps the
  nominal values, since the scaled ones gave 11,859 overflow (run record 11).
- Routed parasitics are extracted once and read per corner with the same
  scale (``::vtx_rc::extract_and_read``). ``flow/final_corners.tcl`` reports
  setup and hold per corner in the functional mode, as sign-off reads it, with
  the 50 worst endpoints.
- Both modes' constraints set a transition limit of 1.0 ns on data and 0.5 ns
  on clocks, which the flow repairs against.
- ``flow/global_route_post.tcl`` repairs slew, capacitance and hold once more
  after the flow's repair at global route, which left 23 slew pins of its own.

Correlation
-----------

On the routed layout of the margins run, the flow's per-corner report and
``signoff run signoff/vtx.toml --only slack`` agree to the picosecond
(``scripts/analysis/correlate.py``, full output in
``excerpts/correlation_margins.txt``):

.. code-block:: text

   setup at slow   WNS flow -0.455  sign-off -0.455   TNS -28.042 both
   hold at fast    WNS flow -0.006  sign-off -0.006   TNS  -0.006 both
   ten worst endpoints of each, same slack to 1 ps

The stock final report read the same layout at 0.00 ns WNS, since it takes the
nominal SPEF for both corners and leaves the test inputs free.

RC-corner trial
---------------

The flow from the tree on, with the settings above, on the placement of the
margins run (same floorplan and placement), routed to GDS and given
``signoff run signoff/vtx.toml --only slack,electrical,clocks`` at commit
ac743b2:

.. list-table::
   :header-rows: 1

   * - figure
     - margins layout (commit 7f70227)
     - RC corners
   * - setup at slow, sign-off
     - -0.455 ns, 122 endpoints
     - +0.254 ns
   * - hold at fast, sign-off
     - -0.006 ns, one endpoint
     - +0.013 ns
   * - slew pins over at slow
     - 7 (Liberty limits)
     - 437 (against the new 1.0 ns limit), 4 at typical
   * - capacitance pins over
     - 2
     - 0
   * - clocks group
     - pass
     - pass
   * - global route overflow
     - 0
     - 0
   * - design area at global route
     - 1,535,975 um2
     - 1,543,399 um2

The slack group passed every item but its stale pending row.

The 437 slew pins are nets whose routed capacitance far exceeds the global
route's estimate. Over all signal nets the estimate is close (routed over
estimated wire capacitance 0.98 in sum, median 0.79), but over nets of more
than 50 fF the 90th percentile is 1.73, and the 137 violating nets have a
median of 2.08 (1.32 to 2.98). Most are driven by SRAM capture flops
(``sg13g2_sdfrbpq_1``, 59 nets) and by small buffers and gates on the way to
the spine. A uniform scale would buffer every net for the sake of a few, so
these are left to the ECO stage, which repairs on the extracted wires.

Shared tie cells
----------------

Each flop without a reset gets its own tie cell from the flow.
``flow/tie_share.tcl`` (``VTX_TIE_SHARE = 1``) lets pins of one kind within
30 um share a tie cell, up to 8, after global placement. Judged at the first
global route pass against the closing build's placement, which differs only
in this:

.. code-block:: text

                      tie cells removed   overflow   demand    wirelength
   one tie a pin      -                   39         369,426   3,472,149 um
   shared             4,431 (990 shared)  27         361,760   3,406,780 um

Sharing lowers demand by 2% and overflow by a third. Tie nets are constant,
so timing is not affected. The run was stopped there to free the cores for
the closing run, and sharing is not in that run. It stays an option,
recorded here for the next placement.

SRAM tie cells and an incremental route
---------------------------------------

Three BIST tie pins of one SRAM were over the fast corner's 0.38 ns slew
limit at global route. Their tie cell had been moved to the spine and drove
540 um. ``flow/anchor.tcl`` now places the SRAMs' tie cells at their pins
with the other SRAM pin cells. On the routed trial above the same pins were
clean at fast, so the move was not needed for them. With it, and with the
transition limit in placement's repair, the closing build's first global
route left 39 overflow (0 before). The second repair then stopped with
GRT-0232. It ran the repair inside an incremental bracket, where the
router's congestion flag is off, so it now repairs first and routes after,
as the flow's own repair does, and every incremental call allows congestion.

ECO stage on the RC-corner trial
--------------------------------

``flow/eco.tcl`` of commit 9265352, with the round order that prefers no
negative slack, then fewer electrical misses, then more slack, on the routed
trial above, at 8 threads, then ``do-finish do-gds`` in the ``eco`` variant:

.. code-block:: text

   eco: round 0, setup at slow WNS 0.255, hold at fast WNS 0.013, slew 437, capacitance 0, fanout 6
   eco: round 1, 751 nets rerouted, 41741 kept
   eco: round 1, setup at slow WNS 0.166, hold at fast WNS 0.050, slew 16, capacitance 0, fanout 2   1101 s
   eco: round 2, 47 nets rerouted, 42571 kept
   eco: round 2, setup at slow WNS 0.232, hold at fast WNS 0.051, slew 6, capacitance 0, fanout 0    1188 s
   eco: round 3, 5 nets rerouted, 42622 kept
   eco: round 3, setup at slow WNS 0.232, hold at fast WNS 0.051, slew 0, capacitance 0, fanout 0    739 s
   eco: round 3 kept (5_4_eco_3), 3112 s in all

The six pins left after round 2 were at 1.00 ns, repaired to 5% under the
limit and routed back just over it. ``signoff run signoff/vtx.toml --only
slack,electrical,clocks,routing,antenna`` on the final database of the
``eco`` variant:

.. code-block:: text

   PASS  antenna      1 of 1
   FAIL  electrical   19 of 20; the one failure: nothing fails under the pending row vtx:electrical:*
   PASS  slack        42 of 42
   PASS  clocks       16 of 16
   PASS  routing      6 of 6
   figures: setup_slack_ns=0.23171 hold_slack_ns=0.050573

So slack, slew, capacitance and fanout are met on this layout at every corner
that sign-off reads, and the pending row was removed. DRC, LVS and the
other groups were not run on it.

Closing build
-------------

``make signoff`` was started from a clean checkout of commit 4d6f310 in a
build folder of its own. Its global route stopped on GRT-0232 (above); after
the fix it went on from global route at commit fd6da9f and routed with 0
violations. The make was then stopped before its final stage, to take in the
ECO stage of commit 9265352. A second make there rebuilt synthesis,
floorplan, placement, the tree and global route, since the checkout's files
were newer than the build's, and was stopped before detailed routing. The
rebuilt databases of synthesis to the tree had the same checksums as those
of the first make (ORFS's sha1 of each stage), and the global route did
not, since it came from the later hook. So the closing build's routed
database has no ECO and no final stage, and no whole sign-off ran on it in
this session. The closing run of one ``make signoff`` at one commit is still
to be made.

ECO stage on the routed database
================================

``flow/eco.tcl`` (``make flow-eco``, flow variant ``eco``) was made to work
on the routed database of the margins layout (record 11, rebuilt as the
current best routed database), and the two routing failures of record 10
were traced to one cause.

Cause of DRT-1010 and of the 440,262 violations
-----------------------------------------------

Every trial of record 10 ran ``extract_parasitics`` on the database before
its edits. Extraction rewrites every net's wire in place as an ordered tree
(junctions, short connections and paths of many points that change layer
at each via) and drops the router's patch rectangles. The wire of net
``_00004_``, written as DEF before and after extraction:

.. code-block:: text

   before  + ROUTED Metal4 ( 646080 887460 ) ( * 898800 )
           NEW Metal2 ( 885600 1015980 ) ( * 1018500 )
           ...
           NEW Metal2 ( 646080 887460 ) RECT ( -100 -570 100 0 )
           NEW Metal3 ( 646080 887460 ) RECT ( -570 -100 0 100 ) ;
   after   + ROUTED Metal1 ( 646080 887460 ) Via1_XY Via2_YX Via3_XY ( * 898800 )
           Via4_YX ( 811200 * ) Via4_YX ( * 1015980 ) Via3_XY ( 885600 * )
           Via2_YX ( * 1018500 ) Via1_YY ;

Over the whole block the routed database holds 60,041 patch rectangles and
one path per segment. After extraction it holds no rectangle, 47,900
junctions and 1,115 short connections.

The detailed router reads only its own encoding back. Kept wires in the
ordered form give it segments that join the wrong points:

- Extraction of the unchanged routed database, then the wires of 53 nets
  removed and ``detailed_route`` started: the router stopped with
  ``DRT-1010`` on kept nets at SRAM pins and ports, the same places as in
  record 10.

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(22.09, 208.66)
        end=(23.04, 209.16), layer Metal2 on net net95
     [ERROR DRT-1010] ... begin=(118.56, 309.54) end=(119.5, 310.09) ... net2115
     [ERROR DRT-1010] ... begin=(107.52, 1157.52) end=(108, 1164.37), layer Metal3 ...
     [ERROR DRT-1010] ... begin=(1145.76, 0.42) end=(1146.24, 0.84) ... scan_out[4]

  Net ``net95`` joins the ``A_DIN[0]`` pin of the bank 0, buffer 0 SRAM at
  (22.09, 208.66). The SRAM's pins stand 0.51 um apart at offsets of their
  own, so most sit off the 0.48 um tracks, and the router reaches them with
  a jog. The ordered wire runs from (23.04, 209.16) to (22.09, 209.16) and
  ends on an extended point at the pin; the router pairs the pin point with
  the corner and finds a diagonal. Ports at the die edge are reached with a
  jog as well.
- Extraction again, then the wires of all 2,855 nets at SRAM and port pins
  removed, as in the second trial of record 10: no error, but the first
  pass ended with the same failure, because the remaining ordered wires are
  read with wrong segments and without their patches.

  .. code-block:: text

     [INFO DRT-0199]   Number of violations = 443892.
     Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
     Metal Spacing    15782      0   1533   2691    160
     Min Area        100520      0  17100   5555    103
     Short            20354      1 212335  34845  32807

  Record 10 had 440,262, with 208,081 Metal3 shorts and 101,438 Metal2
  minimum-area violations.
- Without the extraction, the same edits route cleanly (below).

So the grid is not at fault. Tracks, pins and macros stay as they are: the
off-grid SRAM pins are reached legally by the router, and its own wires at
them read back without error.

A database written after extraction has also lost its patches. The third
trial of record 10 wrote its output after its last extraction.

Fix
---

Each extraction runs in a session of its own, on a copy of the database
written for it: ``::vtx_rc::extract_and_read`` with the flow's RCX rules,
and the ECO session reads the same SPEF per corner with sign-off's scale
through ``flow/final_corners.tcl``. The ECO session never extracts, so the
wires that it keeps and writes are the router's own. The rest of the stage:

- setup repair in the functional mode as sign-off reads it, hold repair with
  ``scan_en`` and ``test_mode`` free as in the flow, so the shift paths are
  repaired in the same pass, and slack reported both ways;
- nets that the repair creates or changes are timed with the placement
  estimate (``estimate_parasitics -placement`` under the SPEF), not as bare
  pins, which had made the repair of record 10 look better than it routed;
- margins of 5% on slew and capacitance, 0.05 ns on setup and the flow's
  0.05 ns on hold, since the untouched nets are judged on their extracted
  wires;
- only new and resized cells are legalized, and only the nets whose pins
  changed or whose cells moved or changed are removed and routed again
  (``global_route -start_incremental`` and ``-end_incremental``);
- antenna repair with ``-allow_congestion``: the incremental global route
  ends with some congestion that the detailed router clears, and without the
  flag the reroute after the diodes stopped with ``DRT-0352 Input route
  guides are congested``;
- fill cells removed before the estimate, supplies joined before the fill
  goes back;
- rounds of repair, routing and extraction, at most three, while each round
  is better than the one before: a smaller setup or hold miss first, then
  fewer slew, capacitance and fanout violations, then more slack (5 ps
  counts as equal). The best round without routing or antenna violations is
  written as ``5_route.odb``.

Run
---

The stage ran at 4 threads in a build folder of its own, on a copy of the
routed database of the margins layout. Before the ECO, its own extraction
gives exactly the figures of that layout's partial sign-off in record 11
(setup -0.455 ns with 28.04 ns TNS at slow, hold -6 ps at fast). The slew
count is higher than sign-off's 7 because the constraints now hold data
transitions to 1.0 ns.

.. code-block:: text

   eco: round 0, setup at slow WNS -0.455 TNS -28.042, hold at fast WNS -0.006
        TNS -0.006, hold with scan free -0.006, slew 1552, capacitance 2, fanout 7
   repair_design  453 slew, 7 fanout violations; 393 resized, 276 buffers in 386 nets
   setup repair   13 endpoints, -0.577 ns after repair_design, ends at +0.148 ns
   hold repair    71 endpoints, 71 hold buffers, ends at +0.050 ns
   eco: round 1, 1607 nets rerouted, 40536 kept
   detailed route 6780, 871, 811, 0 violations; antennas 41 nets, 96 diodes,
                  then 2 nets, 3 diodes, then 0
   eco: round 1, setup at slow WNS 0.109 TNS 0.000, hold at fast WNS 0.044
        TNS 0.000, hold with scan free 0.044, slew 172, capacitance 0, fanout 4
   eco: round 1, 0 routing violations, 0 antenna nets, 2 antenna rounds, 2439 s
   repair_design  72 slew, 4 fanout violations; 58 resized, 19 buffers in 49 nets
   setup repair   no violation within the 0.05 ns margin
   hold repair    7 endpoints, 7 hold buffers
   eco: round 2, 250 nets rerouted, 42239 kept
   detailed route 2727, 191, 160, 1, 0 violations; antennas 1 net, 1 diode, then 0
   eco: round 2, setup at slow WNS 0.022 TNS 0.000, hold at fast WNS 0.050
        TNS 0.000, hold with scan free 0.050, slew 40, capacitance 0, fanout 0
   eco: round 2, 0 routing violations, 0 antenna nets, 1 antenna rounds, 1731 s

That run chose rounds by slack alone, so it stopped after round 2 and kept
round 1. Round 2 had met timing as well, with 40 slew pins over instead of
172 and no fanout miss, so the rule now compares the setup or hold miss
first and the slew, capacitance and fanout count next, and goes on while
that improves. With that rule and the final script, the stage was run again on
round 2's database (flow variant ``eco3``), which stands for rounds 3 and 4
of one run; a whole run of the final script from the routed database was
not made.

.. code-block:: text

   eco: round 0, setup at slow WNS 0.022 TNS 0.000, hold at fast WNS 0.050
        TNS 0.000, hold with scan free 0.050, slew 40, capacitance 0, fanout 0
   repair_design  17 slew violations; 8 resized, 1 buffer in 13 nets
   eco: round 1, 33 nets rerouted, 42482 kept
   eco: round 1, setup at slow WNS 0.160 TNS 0.000, hold at fast WNS 0.050
        TNS 0.000, hold with scan free 0.050, slew 19, capacitance 0, fanout 0
   eco: round 1, 0 routing violations, 0 antenna nets, 0 antenna rounds, 842 s
   repair_design  9 slew violations, none repaired; 1 hold buffer
   eco: round 2, 2 nets rerouted, 42514 kept
   eco: round 2, setup at slow WNS 0.160 ... slew 19, capacitance 0, fanout 0
   eco: round 1 kept (5_4_eco_1), 1849 s in all

Figures from the stage's own extraction, functional mode, sign-off's
capacitance scale per corner:

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - round 1
     - round 2
     - round 3
     - round 4
   * - setup at slow, WNS (ns)
     - -0.455
     - +0.109
     - +0.022
     - +0.160
     - +0.160
   * - setup at slow, TNS (ns)
     - -28.042
     - 0
     - 0
     - 0
     - 0
   * - hold at fast, WNS (ns)
     - -0.006
     - +0.044
     - +0.050
     - +0.050
     - +0.050
   * - hold with scan free, every corner (ns)
     - -0.006
     - +0.044
     - +0.050
     - +0.050
     - +0.050
   * - slew pins over
     - 1,552
     - 172
     - 40
     - 19
     - 19
   * - capacitance pins over
     - 2
     - 0
     - 0
     - 0
     - 0
   * - fanout pins over
     - 7
     - 4
     - 0
     - 0
     - 0
   * - nets rerouted
     - 
     - 1,607
     - 250
     - 33
     - 2
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - antenna nets after repair
     - 0
     - 0 (99 diodes)
     - 0 (1 diode)
     - 0
     - 0
   * - round time (s)
     - 
     - 2,439
     - 1,731
     - 842
     - 912

Round 3 is the output of the second run (``5_route.odb`` of ``eco3``).

Wires are kept. Against the routed database, 39,903 of the 40,723 nets that
no round touched have exactly the same wires after round 3. The router
changed the other 820 while it cleared violations beside the new wires and
rerouted antenna nets, 98 of them clock nets. The written
databases keep the router's encoding (64,663 patch rectangles after round
3, no ordered paths), and their fill cells are not joined to the supplies,
as in the flow's routed database. The worst setup endpoint after both rounds is
``u_scan.r3_above[6]``, at +0.109 ns after round 1 and +0.022 ns after
round 2: round 2 judged the changed nets on it by the placement estimate,
which came out 87 ps better than the routed wires.

Run time: 4,268 s for the measurement before the ECO and rounds 1 and 2,
and 1,849 s for rounds 3 and 4, on a
machine shared with other runs (load about 30 on 15 cores). Each
``detailed_route`` call spends about 5 minutes in pin access and 5 to 10
minutes routing, however few nets changed, and a round takes one call for
its edits and one for each antenna round. Each extraction session takes
about 2 minutes.

What failed or was not checked
------------------------------

- The first run stopped in the antenna reroute of round 1 with
  ``DRT-0352``, fixed as above. A later session on the stage's own output
  stopped in ``repair_design`` with ``EST-0104 inconsistent parasitics
  state``: the estimate had been made before ``remove_fillers``, and the
  fill cells had been joined to the supplies after their placement. The
  stage now removes the fill cells first and joins the supplies before the
  fill goes in.
- Rounds 1 and 2 ran with the earlier stop rule and ``global_connect`` after
  the fill, rounds 3 and 4 as a second run. A whole run of the final script
  from the routed database is still to be made.
- 19 slew pins stay over 1.0 ns, worst 1.18 ns on the ``SCE`` pins of seven
  peak-list clock gates driven by ``place26551``. ``repair_design`` reports
  nine such nets and changes none of them (it resizes only within the cell
  footprint, as the platform sets).
- The nets that a round changes are judged by the placement estimate, which
  was 87 ps optimistic on the worst path in round 2. Later rounds recover
  it, but a single round can lose slack.
- The incremental global route reports congestion (``GRT-0115``) in every
  ECO session, where the flow's global route had none; it was not analysed,
  since the detailed router cleared every violation.
- Round 1 moved one new cell 148 um in legalization.
- Not run on the ECO database: sign-off, KLayout DRC and LVS, the GDS, the
  own clock, hold-share and scan-shift scripts. Shift mode is covered only
  by hold with the test inputs free; shift setup at 40 ns was not reported.
  98 clock nets have changed wires, so clock skew must be measured again.
- The reproductions of DRT-1010 and of the 443,892 violations were stopped
  after their first error or pass.

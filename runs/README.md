# Runs

Each row is one flow run on this machine at 8 threads, slow corner unless
stated. WNS and TNS are setup figures in ns from the flow's own reports
(placement with ideal clocks, later stages with the tree and placement or
global-route parasitics). The records (.rst) give the cause and the fix.

| run | commit | stage reached | WNS | TNS | hold WNS | overflow | DRC | std-cell area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|
| depth 40, first placement | 012b490 | placement | -0.354 | -2.83 | -0.44 (before repair) | not routed | not routed | 719,531 | 01_first_placement.rst |
| depth 40, stock tree | 012b490 | clock tree | -0.55 | -50.42 | +0.05 | not routed | not routed | not read | 03_clock_tree.rst |
| depth 32 | 2006306 | placement | -0.137 | -2.36 | -0.39 (before repair) | not routed | not routed | 669,969 | 02_peak_depth_32.rst |
| depth 32, tree 300 um | 2006306 (slot enables not yet changed) | global route, stopped | -0.48 (tree) | -5.96 (tree) | +0.05 | 6,421 after 20 iterations | not routed | 764,864 (tree) | 04_global_route_overflow.rst |
| depth 32, slot enables without stall | 2006306 | clock tree | +0.05 | 0.00 | +0.05 | not routed | not routed | not read | 03_clock_tree.rst |
| same, density 0.8 | 2006306 | placement | not read | not read | not read | not routed | not routed | not read | 04_global_route_overflow.rst |
| bands 100/60, density 0.7 | 0782508 | clock tree | +0.03 | 0.00 | +0.05 | not routed | not routed | not read | 05_bands_and_global_route.rst |
| same, global route without repair | fc1286d | global route | -4.53 | -115.2 | -1.44 | 185 | not routed | not read | 07_first_route.rst |
| same, global route with repair | fc1286d, SKIP_INCREMENTAL_REPAIR=0 | global route | -2.76 | -16.66 | -1.44 | 185 | not routed | not read | 07_first_route.rst |
| same, to GDS, whole sign-off | fc1286d (run at 697e18c) | GDS and sign-off | -3.238 | -157.9 | -1.386 slow, -0.610 fast | 185 | 2 router markers (Metal5 shorts); DRC deck see record | 756,286 | 08_first_signoff.rst |
| anchors step A (bank registers at first-placement x) | df5cce3 (earlier state of flow/anchor.tcl) | global route | +0.044 (repair) | not read | not read | 2,395 | not routed | not read | 09_bank_anchors.rst |
| anchors step B (registers across the spine, pin cells, requests, row compare) | df5cce3 (earlier state) | GDS | -2.73 (global route report), -2.27 finish | -93.87 finish | -0.012 finish | 33 | 0 | not read | 09_bank_anchors.rst |
| step B, ECO trials | df5cce3, then 6bc34b2 (flow/eco.tcl of each) | ECO, stopped in routing | +0.108 after repair | not read | +0.050 after repair | not read | DRT-1010, then 440,262 | not read | 10_eco_trial.rst |
| anchors step C (keep-outs, spine moves) | df5cce3 | GDS and whole sign-off | -0.22 (global route), -0.57 finish; sign-off -1.185 | -1.91 (global route), -32.09 finish; sign-off -102.4 | met at every corner (sign-off) | 0 | 0 | 764,628 | 09_bank_anchors.rst, 11_anchored_signoff.rst |
| step C, sign-off wire capacitance in the flow's RC | 9a5f807 with LAYER_PARASITICS_FILE (not kept) | global route, stopped | -0.19 (tree) | -16.30 (tree) | +0.05 (tree) | 11,859 | not routed | not read | 11_anchored_signoff.rst |
| step C, repair margins 20% slew and capacitance, 0.3 ns setup | 9a5f807 with the margins on make's line (as 7f70227) | GDS, partial sign-off | 0.00 (global route, finish); sign-off -0.455 | 0.00; sign-off -28.04 | -0.006 fast (sign-off) | 0 | 0 | not read | 11_anchored_signoff.rst |
| RC corners from the tree on, transition limits, second repair (placement of the margins run) | c44094e to ac743b2 | GDS, partial sign-off | +0.03 (global route); sign-off +0.254 | 0.00 | +0.013 fast (sign-off) | 0 | 0 | not read | 16_rc_corners.rst |
| same, ECO stage, three rounds | 9265352 (flow/eco.tcl with the round order of record 16) | GDS, partial sign-off | sign-off +0.232 | 0.00 | +0.051 fast (sign-off) | 0 | 0 | not read | 13_eco_stage.rst, 16_rc_corners.rst |
| ECO stage on the margins layout | 9265352 | ECO, four rounds | +0.160 (stage's extraction) | 0.00 | +0.050 | not read | 0 | not read | 13_eco_stage.rst |
| closing build from a clean checkout, one tie cell a pin | 4d6f310, global route again at fd6da9f | detailed route, stopped before the ECO | not read | not read | not read | 39 at the first global route pass | 0 | not read | 16_rc_corners.rst |
| shared tie cells | fd6da9f with VTX_TIE_SHARE=1 | global route first pass, stopped | not read | not read | not read | 27 at the first pass | not routed | not read | 16_rc_corners.rst |
| trunk and equal clock depth | e665792 scripts, not in the flow | global route | +0.134 | 0.00 | +0.046 fast | 0 | not routed | not read | 15_clock_tree.rst |
| first closing build, clean checkout | 93ab813 to detailed route, ECO stage at 4dc2680 | GDS and whole sign-off at 21c4606 | +0.413 (final report and sign-off) | 0.00 | +0.050 fast | 39 at the first pass | 0 | 780,196 | 18_closing_runs.rst |
| same routed database, clock-slew buffer at the gate | c8e2f53, ea0f303 | GDS, clock check | +0.264 (final report) | 0.00 | +0.050 fast | as above | 0 | not read | 18_closing_runs.rst |
| trunk on Metal4 and Metal5, first trial (rule on 46 nets, root repair on) | f73f619 scripts, earlier rule and trunk settings | global route, stopped | +0.24 (tree) | 0.00 (tree) | +0.05 (tree) | about 40, rules dropped net by net | not routed | not read | 17_clock_trunk.rst |
| trunk on Metal4 and Metal5, in the flow | f73f619 (private settings), 8a68795 and da70638 wired | global route | +0.03 | 0.00 | +0.05 fast | 40 at the first pass | not routed | 774,163 | 17_clock_trunk.rst |
| same routed database, clock-slew buffer beside its register | 63a1582, views at 433edb8 | GDS, own checks, sign-off without DRC | +0.288 (final report and sign-off) | 0.00 | +0.049 fast | as above | 0 | not read | 18_closing_runs.rst |
| trunk in the flow, routed trial | 9901363 (b10e06f with later ECO commits), 4 threads | GDS, clock check | +0.114 (final report) | 0.00 | +0.050 fast | 40 at the first pass | 0 | not read | 17_clock_trunk.rst |
| closing build with the clock trunk, clean checkout | 06273f5 to detailed route, ECO stage at 480c127 | GDS and whole sign-off at 0c78108 | +0.132 (sign-off), +0.134 (final report) | 0.00 | +0.0075 fast (sign-off) | 40 at the first pass | 0 | 775,680 (sign-off) | 19_closing_trunk.rst |
| ECO for release 1.1 on the rebuilt 1.0 database, development build | 052e1ae to f34af4b | GDS, sign-off without DRC and LVS, own checks, views | +0.1315 (sign-off), +0.134 (final report) | 0.00 | +0.0075 fast (sign-off) | not run (incremental) | 0 | 776,569 (sign-off) | 20_eco_taps.rst |
| ECO for release 1.1, clean checkout, with release 1.0 rebuilt | 0d2cd47 to GDS of 1.0, ECO and sign-off at f34af4b | GDS of both, whole sign-off of both | +0.1315 (sign-off), +0.134 (final report) | 0.00 | +0.0075 fast (sign-off) | not run (incremental) | 0 | 776,569 (sign-off) | 20_eco_taps.rst |
| release 1.2 trial: tap change in the source and shared tie cells, clean checkout | 4cf8ba4 | global route | -0.39 (flow, test inputs free), -0.193 after repair | -1.24 | +0.040 | 0 in every pass | not routed | 632,282 at placement (33,407 cells) | 21_release_1_2.rst |
| and no dummy loads in the tree | 4cf8ba4 with the CTS setting of 0fac72c | global route | -0.60 (flow, test inputs free), -0.133 after repair | -2.14 | +0.047 | 0 in every pass | not routed | 35,688 cells at global route | 21_release_1_2.rst |
| and setup repair without its buffer move | as above, SETUP_MOVE_SEQUENCE without buffer | global route | -0.42 (flow, test inputs free), -0.409 after repair | -2.44 | +0.042 | 0 | not routed | not read | 21_release_1_2.rst |
| closing build of release 1.2, clean checkout | 0fac72c to detailed route, ECO stage at 77183d0, sign-off at 3a0ef94 | GDS and whole sign-off | +0.1588 (sign-off), +0.159 (final report) | 0.00 | +0.0524 fast (sign-off) | 0 in every pass | 0 | 722,645 (35,797 cells, make utilization) | 21_release_1_2.rst |
| release 1.3 trial: every clock buffer sized | 5718a18's first form, on 1.2's placement | clock tree | -0.96 after repair | -277.77 | +0.05 (771 hold buffers) | not routed | not routed | not read | 22_release_1_3.rst |
| release 1.3 trial: leaves sized | 5718a18, on 1.2's placement | global route | -0.03 | -0.03 | +0.01 | 0 | not routed | not read | 22_release_1_3.rst |
| first closing build of release 1.3, clean checkout | f2c582e | detailed route, stopped for review finding G1 | -0.56 at global route (flow, test inputs free) | -0.89 | +0.05 | 0 | not read | not read | 22_release_1_3.rst |
| second closing build of release 1.3, clean checkout | 36de8b7 | GDS, sign-off without DRC | +0.1925 (sign-off) | 0.00 | +0.0508 fast (sign-off) | 0 | 0 (router), 1 open net and 2 Metal4 min-area (sign-off) | 683,138 (35,539 cells, make utilization) | 22_release_1_3.rst |
| hclk port buffer, on the placement of the 36de8b7 build | 36de8b7 with b8c7c7f's flow/clock_trunk.tcl and flow/post_cts.tcl | global route | +0.11 | 0.00 | +0.05 | 0 | not routed | not read | 22_release_1_3.rst |
| third closing build of release 1.3, clean checkout, released | b8c7c7f, views and sign-off at de71a00, record at 3834e76 | GDS and whole sign-off | +0.2928 (sign-off), +0.293 (ECO stage) | 0.00 | +0.0509 fast (sign-off) | 0 | 0 | 683,113 (35,540 cells, make utilization) | 22_release_1_3.rst |
| release 1.3 trial: level above the leaves sized by the leaves' rule, 6 threads | b8c7c7f with a trial change to flow/clock_size.tcl (not kept) | global route | +0.14 (tree); clock check spread 0.685, skew 0.757 | not read | +0.05 (tree) | not read | not routed | not read | 22_release_1_3.rst |
| release 1.3 trial: level above the leaves all sg13g2_buf_8, 6 threads | b8c7c7f with a trial change to flow/clock_size.tcl (not kept) | GDS, clock check, sign-off power group | -0.03 (global route), +0.214 (ECO stage) | -0.05 (global route), 0.00 (ECO stage) | +0.050 fast (ECO stage) | 0 | 0 (router and ECO) | not read | 22_release_1_3.rst |
| closing build of release 1.4 with spare cells, clean checkout, first ECO stage | f239ba3 | GDS, sign-off stopped before DRC (parasitics failed on one spare tie net) | +0.326 (ECO stage) | 0.00 | +0.050 fast (ECO stage) | 0 in the first pass | 0 (router), 1 net in pieces (sign-off extraction) | 710,113 (35,541 cells and 1,800 spare and tie cells, make utilization) | 23_release_1_4.rst |
| the same build, ECO stage again, released | f239ba3 to detailed route, ECO stage at 8ccd7b5, sign-off at da2becd, record at 41f57b9 | GDS and whole sign-off | +0.3263 (sign-off), +0.326 (ECO stage) | 0.00 | +0.0497 fast (sign-off) | 0 | 0 | 710,113 (35,541 cells and 1,800 spare and tie cells, make utilization) | 23_release_1_4.rst |
| metal-only trial of the spares on the released database, 4 threads | 8ccd7b5 with runs/trials/spare_trial.sh of da2becd | incremental route, frozen check | not read | not read | not read | not read | 0 | 0 cells added or moved, 7 nets rerouted | 23_release_1_4.rst |
| release 1.5 fix, development, on the release 1.4 closing build's database | cc99fa2 to f2809a5 (ECO script), sign-off at 649475f | incremental route of 73 nets, whole sign-off (record not yet written) | +0.3263 (sign-off); new paths +4.017 | 0.00 | +0.0497 fast (sign-off); new paths +0.205 | 0 | 0 (router, open segments, annotation) | 0 cells added, removed, resized or moved, 79 nets rerouted | 24_release_1_5.rst |
| closing build of releases 1.4 and 1.5, clean checkout, released | 72ef231, record at ad11dbe | GDS of both, whole sign-off of both | +0.3263 (sign-off, both) | 0.00 | +0.0497 fast (sign-off, both) | 0 | 0 | 710,113 (35,541 cells and 1,800 spare and tie cells, make utilization); fix: 79 nets rerouted | 24_release_1_5.rst |
| folded source at 6.237 ns, release 1.5's flow (first measurement) | e573420 | global route | -0.881 (global route, make path-families) | -12.141 | +0.05 (flow) | 0 | not routed | not read | 25_release_2_0.rst |
| without rebuffering chains, test inputs' setup cut (x1) | decaedf | global route | -0.475 (global route) | -9.313 | +0.05 (flow) | 0 | not routed | not read | 25_release_2_0.rst |
| bank A3 and current_lowest (y) | 906debd's first bank and scan steps, not committed alone | global route, stopped | -0.512 (tree) | -7.377 (tree) | not read | not read | not routed | not read | 25_release_2_0.rst |
| bank A3, next group from both buffers (z) | 906debd's second scan step, not committed alone | global route | -0.544 (global route) | -5.876 | +0.05 (flow) | 0 | not routed | not read | 25_release_2_0.rst |
| release 2.0 development build, 160.32 MHz (w) | 906debd | GDS, whole sign-off at both grades | +0.0581 (sign-off at 6.237 ns), +0.6208 at 7.128 ns | 0.00 | +0.0502 fast (sign-off) | 0 | 0 | 741,442 cell area with spares (37,011 cells and 2,475 spare and tie cells) | 25_release_2_0.rst |
| closing build of release 2.0, clean checkout, released | 95d457f, sign-off at 5fb60cc, record at 3386d20 | GDS, whole sign-off at both grades, release runs | +0.0581 at 6.237 ns, +0.6208 at 7.128 ns (sign-off, both) | 0.00 | +0.0502 fast (sign-off) | 0 | 0 | 741,442 cell area with spares (37,011 cells and 2,475 spare and tie cells) | 25_release_2_0.rst |
| portrait run 1, free kernel | 1bb8a50 (6 threads, as every portrait row) | global route | +0.509 (placement), -1.934 (global route) | -3.70 (global route) | not read | 1,109 | not routed | not read | 26_portrait.rst |
| portrait run 3, kernel at the gap's mouth, gap kept free | 1bb8a50 with run 3's anchors | global route | -1.547 (placement), -0.705 (global route) | -2.01 (global route) | not read | 112 | not routed | not read | 26_portrait.rst |
| portrait run 4, input unit at the mouth | 8fa8194's anchors less the flags | global route | -0.481 (placement) | -1.22 (placement) | not read | 145 | not routed | not read | 26_portrait.rst |
| portrait run 5, requests at the mouth, flags by the result port | 8fa8194 | GDS | -0.120 (global route); -0.248 after the ECO | -0.120; -0.248 | +0.050 fast | 0 | 0 | 728,395 | 26_portrait.rst |
| portrait run 7, banks in their channels' east 400 um | 404496e | global route | +0.157 (global route) | 0.00 | not read | 0 | not routed | not read | 26_portrait.rst |
| portrait run 9, scan pins under their chains, ECO clock copy by its driver | 156c835 | GDS, sign-off but record | +0.109 (global route); sign-off +0.240 | 0.00 | +0.057 fast (sign-off) | 0 | 0 | 719,426 (sign-off, spares in) | 26_portrait.rst |
| closing build of release 3.0, clean checkout, both layouts, released | 110cbd1, record at 9c69daf | GDS, whole sign-off of vtx, vtx_160 and vtx_portrait, release runs | portrait +0.2395, landscape +0.6208 at 7.128 ns and +0.0581 at 6.237 ns (sign-off) | 0.00 | +0.0571 portrait, +0.0502 landscape, fast (sign-off) | 0 | 0 | portrait 719,426, landscape 741,442 (sign-off, spares in) | 26_portrait.rst |
| portrait trial, track port buffers by their pins (not released) | 0299ad9 with runs/trials/port_buffers.patch | GDS, sign-off but rebuilt | +0.22 (global route); sign-off +0.1628 | 0.00 | +0.0499 fast (sign-off) | 0 | 0 | 718,798 (sign-off, spares in) | 26_portrait.rst |
| closing build of b2cf4dc, credit in its first timing version, stopped | b2cf4dc | global route | landscape -1.420 at 6.237 ns (global route) | -16.5 (scan) | not read | 0 | not routed | not read | 27_rtl_faults_of_3_0.rst |
| closing build of fd591c1, stopped | fd591c1 | global route | landscape -0.634 at 6.237 ns, portrait +0.132 (global route) | -10.177 | not read | 0 | not routed | not read | 27_rtl_faults_of_3_0.rst |
| closing build of the head, clean checkout, both layouts | fb5ca84, views d6aa82b | GDS, sign-off of vtx, vtx_160 and vtx_portrait (DRC running at 16:50) | landscape +0.742 at 7.128 ns and +0.023 at 6.237 ns, portrait +0.116 (sign-off) | 0.00 | +0.051 landscape, +0.050 portrait, fast (sign-off) | 0 | 0 | landscape 754,397, portrait 731,539 (make utilization, spares in) | 27_rtl_faults_of_3_0.rst |
| closing build of a56a426, stopped in the landscape's ECO (scan_en tree nets named like their buffers, all 924 partly annotated) | a56a426 | detailed route; ECO round 0 | landscape -0.41 at 6.237 ns (global route), +0.122 (ECO round 0); portrait +0.17 (global route) | -3.22 (global route) | -0.037 fast (ECO round 0) | 0 | not read | not read | 28_scan_enable_tree.rst |
| closing build of the head, clean checkout, both layouts | a3bf9f7, views 109318d and 404740f, record 2ff6b9a | GDS, sign-off of vtx, vtx_160 and vtx_portrait (SIGNOFF PASS each); portrait clock check fails (spread 0.602 ns) | landscape +0.661 at 7.128 ns and +0.155 at 6.237 ns, portrait +0.079 (sign-off) | 0.00 | +0.050 landscape, +0.052 portrait, fast (sign-off) | 0 | 0 | landscape 747,678, portrait 738,769 (make utilization, spares in) | 28_scan_enable_tree.rst |
| ECO test of the early-leaf rule on run record 28's routed derivative | a132cee | ECO round 1 (stopped: EST-0104 after the swaps) | -0.219 (routed database) | -0.332 | +0.008 fast | not read | not read | not read | 29_clock_spread.rst |
| closing build of a132cee, stopped | a132cee | detailed route | not read | not read | not read | not read | not routed | not read | 29_clock_spread.rst |
| ECO test of the early-leaf rule, again | 8e47b03 (6 threads) | ECO, round 3 kept | +0.071 (ECO round 3) | 0.00 | +0.051 fast | not read | 0 | not read | 29_clock_spread.rst |
| closing build of the head, clean checkout, both layouts | 8e47b03, views 42a6817, record 41124f2 (6 threads portrait, 8 landscape) | GDS, sign-off of vtx, vtx_160 and vtx_portrait (SIGNOFF PASS each); every own script passes | landscape +0.661 at 7.128 ns and +0.155 at 6.237 ns, portrait +0.072 (sign-off) | 0.00 | +0.050 landscape, +0.051 portrait, fast (sign-off) | 0 | 0 | landscape 747,678, portrait 738,840 (make utilization, spares in) | 29_clock_spread.rst |

# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip. Tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 with eight two-port SRAMs, built with
OpenROAD-flow-scripts and our own Tcl hooks. One synthesized netlist has two
layouts: the landscape block (die 1,779.36 x 1,373.40 um), signed off at two
speed grades of its core clock, 140.28 MHz (7.128 ns) and 160.32 MHz
(6.237 ns), and the portrait derivative for the second correlator chip (die
1,373.40 x 1,779.36 um), signed off at 140.28 MHz. The block specification,
the interface, the integration notes, the design review and the release
notes are in `doc/`, and the run records are in `runs/`.

<img src="runs/head_landscape_layout.png" width="360" alt="Landscape layout"> <img src="runs/head_portrait_layout.png" width="210" alt="Portrait layout">

*Left, the landscape layout of the head's closing build (run record 27): the
SRAM columns on the core edges, the bank logic in the channels between them,
and scan, peak list and merge in the middle band and spine. Right, the
portrait derivative of the same build: the SRAM column on the west edge with
each bank in its channel, the track gap between banks 1 and 2, and the rest
of the logic in the strip. Release 2.0's and 3.0's pictures are
`runs/release20_layout.png` and `runs/portrait_run9_layout.png`, and the
spare clusters `runs/release20_spares.png`.*

## The head: release 3.0's two RTL faults mended, not signed off

The head mends two faults of release 3.0's RTL (run record 27), and both
layouts were built again from the new netlist:

- A core reset of a core period or less while a status message was launched
  could leave the core on the register reset values. The core's first status
  launch after `rst_n` now waits 15 core cycles, longer than the `hclk`
  side's answer to a message that the reset cut.
- A short event right after a full event with many kept peaks in its last
  rows could leave 253 cycles after its last track. The scan now holds the
  peak slots of an event's tokens as one pool bounded by the peaks the event
  may still keep, and counts on the list's coming reads. The latency run
  holds two such pairs, and its worst result is 248 cycles at `PEAK_DEPTH`
  = 32, and no more at any accepted depth.

The closing build ran in a clean checkout at fb5ca84 with `build/` empty.
Its `make signoff` built one synthesis and both layouts side by side
(12:54 to 15:41, slowed by other jobs on the machine), and the rest of its
steps were then run by hand on that build so that they could overlap: the
landscape's sign-offs from 15:14, the derivative's from 15:42, every own
script on both layouts, both hand-offs and `make views` and `make
portrait-views`. The views it wrote are commit d6aa82b. Sign-off of
`signoff/vtx.toml`, `signoff/vtx_160.toml` and `signoff/vtx_portrait.toml`
with `--record` had, at 16:50, passed every group that had finished but
the four that `tb/pending` lists (bench, coverage, mutants and gate-level
runs, OPEN) and `rebuilt` (ERROR, see Open). Their DRC with the kit's extra
rules was still running after 95 minutes, and with it the groups that follow
it (levels, goals, faults and the record), so the verdicts were not yet
given. Slack, corners, electrical rules, power, IR drop, LVS, antennas,
routing, placement, crossings, equivalence and the rest passed in all three.
The head is therefore not signed off, and release 3.0 stays the signed-off
release.

The four open groups have one cause. The locked bench's `edges` run replays
release 3.0's scan credit rules, so two of its 25 results come 3 and 4 cycles
earlier than it gives, and sign-off runs coverage, mutants and the
gate-level runs only when every bench run passes. `tests/bench/edges_replay.patch` brings the
replay to the specification's rules (it was written from the specification
alone), and `make standin-bench` runs those groups with it on a copy. For `vtx` on the
closing build every group passes: bench 13 of 13, coverage 100% of lines and
99.65% of branches, mutants 29 of 30 and 18 of 20, gate-level runs 18 of 18.

| target | limit | landscape, 140.28 MHz | landscape, 160.32 MHz | portrait, 140.28 MHz | judged by |
|---|---|---|---|---|---|
| setup, `func`, slow / typical / fast | met | +0.742 / +1.878 / +2.490 ns | +0.023 / +1.387 / +1.999 ns | +0.116 / +1.572 / +2.298 ns | `signoff` slack |
| setup, `shift`, slow / typical / fast | met | +3.287 / +4.774 / +5.629 ns | +2.396 / +3.883 / +4.738 ns | +1.619 / +3.814 / +5.066 ns | `signoff` slack |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | `signoff` slack |
| hold, both modes, slow / typical / fast | at least +0.020 ns | +0.224 / +0.114 / +0.051 ns | the same | +0.186 / +0.109 / +0.050 ns | `signoff` slack and goals |
| clock insertion, spread, skew | 2.7, 0.6, 0.6 ns | 2.298, 0.459, 0.457 ns | the same | 2.314, 0.429, 0.491 ns | `make clock-check`, `signoff` goals |
| `clk` depth, port-register window | equal, 0.5 ns | 12 levels, 0.276 ns | the same | 12 levels, 0.239 ns | `make clock-check` |
| power, workload | at most 32.0 / 36.6 mW | 31.61 mW | 36.10 mW | 29.87 mW | `signoff` power (sum of its instance table) |
| cell area, spares in | at most 760,000 um2 | 754,397 um2 | the same | 731,539 um2 | `make utilization` |
| standard cells other than spares and their tie cells | at most 38,500 | 38,276 | the same | 37,460 | `make utilization` |
| hold-buffer share | under 8% | 0.39% (171 buffers) | the same | 0.47% (200 buffers) | `make hold-share` |
| spare reach | 180 um (landscape), 200 um (portrait) | 147.5 um, 106 clusters | the same | 154.0 um, 82 clusters | `make spare-check` |
| `scan_en` edge at every scan-enable pin, slow | within 28.0 ns | 28.141 ns, missed by 0.141 ns | the same | 28.031 ns, missed by 0.031 ns | `make scan-enable` |
| static IR drop | within 3% per rail | 0.06% | 0.07% | 0.08% | `signoff` ir |
| latency after an event's last track, worst of every bench run; event interval | at most 252 cycles each | 248; 252 cycles | 248; 252 cycles | 248; 252 cycles | `signoff` bench and goals |
| latency at every `PEAK_DEPTH` from 32 to 48 | at most 252 cycles | 248 at 32, 244 from 39 to 48 | the same RTL | the same RTL | `make latency-depths` |
| routed wire length; global-route overflow | | 2,706,947 um after detailed route; 0 | the same | 2,513,908 um after detailed route; 0 | `signoff` figures, flow log |
| sign-off verdict | SIGNOFF PASS | not given at 16:50 (DRC running); 4 groups open | the same | the same | `signoff`, `tb/pending` |

The two landscape columns are one database, built at 160.32 MHz. The
sign-off figures are from its closing build's three sign-offs, the rest from
the own scripts on the same build (`runs/excerpts/head/`).

## Release 3.0

The current signed-off release is 3.0, commit 9c69daf. It adds the portrait derivative
`vtx_portrait` beside the landscape layout of release 2.0, which it keeps
byte for byte. Every figure below comes from one closing build in a clean
checkout at 110cbd1 with `build/` empty: its `make signoff` built one
synthesis and both layouts side by side (landscape 8 threads, derivative 6),
ran every own script on both and both hand-offs, and gave SIGNOFF PASS for
`signoff/vtx.toml`, `signoff/vtx_160.toml` and `signoff/vtx_portrait.toml`
with `--record`, 30 groups each with goals 8 of 8, DRC with the kit's extra
rules and LVS 10 of 10. The landscape's final database is release 2.0's (md5
f89d9593), the derivative's that of run 9's development build (md5
e2efb6cd), and every committed view was written again equal. The record is
commit 9c69daf, and `signoff run ... --release` of the three
configurations on the same build gave SIGNOFF PASS. Releases 1.0 (7159229),
1.1 (0716e41), 1.2 (99f9813), 1.3 (3834e76), 1.4 (41f57b9), 1.5 (ad11dbe)
and 2.0 (3386d20) are signed off too, and `doc/releases.rst` gives each
release's changes and figures.

| target | limit | landscape, 140.28 MHz | landscape, 160.32 MHz | portrait, 140.28 MHz | judged by |
|---|---|---|---|---|---|
| setup, `func`, slow / typical / fast | met | +0.621 / +1.760 / +2.411 ns | +0.058 / +1.269 / +1.920 ns | +0.240 / +1.623 / +2.329 ns | `signoff` slack |
| setup, `shift`, slow / typical / fast | met | +3.057 / +4.690 / +5.590 ns | +2.166 / +3.799 / +4.699 ns | +3.133 / +4.739 / +5.656 ns | `signoff` slack |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | `signoff` slack |
| hold, both modes, slow / typical / fast | at least +0.020 ns | +0.231 / +0.117 / +0.050 ns | the same | +0.209 / +0.123 / +0.057 ns | `signoff` slack and goals |
| stall from `res_ready`, worst setup at slow | met | +0.621 ns | +0.130 ns (gates), +0.371 ns (SRAM pins) | +0.240 ns (bank 2 SRAM enable), +0.367 ns (gates) | `signoff` slack, `scripts/analysis/stall.tcl` |
| SRAM read, worst setup at slow | met | not read | +0.093 ns | +0.948 ns | `scripts/analysis/sram_read.tcl` |
| track port into the input unit, worst setup at slow | met | not read | not read | +0.793 ns | `scripts/analysis/families.tcl` |
| clock insertion, spread, skew | 2.7, 0.6, 0.6 ns | 2.260, 0.431, 0.382 ns | the same | 2.173, 0.425, 0.449 ns | `make clock-check`, `signoff` goals |
| `clk` depth, port-register window | equal, 0.5 ns | 12 levels, 0.267 ns | the same | 11 levels, 0.254 ns | `make clock-check` |
| power, workload | at most 32.0 / 36.6 mW | 31.214 mW | 35.641 mW | 29.156 mW | `signoff` power and goals |
| cell area, spares in | at most 760,000 um2 | 741,442 um2 | the same | 719,426 um2 | `signoff` goals |
| standard cells other than spares and their tie cells | at most 38,500 | 37,011 | the same | 36,284 | `make utilization` |
| hold-buffer share | under 8% | 0.38% | the same | 0.45% | `make hold-share` |
| spare reach | 180 um (landscape), 200 um (portrait) | 139.4 um, 99 clusters | the same | 152.2 um, 87 clusters | `make spare-check` |
| `scan_en` edge at every scan-enable pin, slow | within 28.0 ns | 22.827 ns | the same | 24.707 ns | `make scan-enable` |
| static IR drop | within 3% per rail | 0.075% | 0.086% | 0.077% | `signoff` ir |
| latency after an event's last track; event interval | at most 252 cycles each | 111; 252 cycles | 111; 252 cycles | 111; 252 cycles | `signoff` bench |
| routed wire length; global-route overflow | | 2,683,300 um; 0 | the same | 2,485,523 um; 0 | `signoff` figures, flow log |
| pins, supply shapes, size | landscape: release 1.1; portrait: its plan and committed abstract | equal | the same | equal | port checks in `make handoff` and `make portrait-handoff` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

The two landscape columns are one database. The stall, SRAM read and track
port rows come from the project's own timing tables at the slow corner with
the final parasitics (release 2.0's at 160.32 MHz, the derivative's on run
9's database, which the closing build repeated). The derivative's setup
margin is smaller than the landscape's at the same grade because its stall
runs from the east edge to bank 2's SRAM enables at the column.

## State

Closed:

- The specification, the interface, the design review (rows F1 to F16 for
  release 2.0, H1 to H20 for release 3.0) and the reference model with its unit tests and generated
  cases.
- The RTL of every unit and of the top. It was frozen at commit 2006306
  together with the outline, and an RTL change after the freeze needs a
  reason from a report, a review or a failing test, named in its commit and
  its run record: the class 3 taps of release 1.1 (85f880a), the narrowed
  clock-gate enables of release 1.3 (28987db, 36de8b7), release 1.5's
  `EMPTY` and `ID` (folded into the source at e573420), the retiming of
  the bank and scan units for 160.32 MHz (906debd, run record 25), and after
  release 3.0 the status crossing's wait after `rst_n` (bf12e78) and the
  scan's pooled credit with its lookahead (8125358 to fb5ca84, run record
  27), each for a failing bench run.
- The latency case holds the specification's worst case, two pairs of a
  full event with many kept peaks in its last rows and a short event right
  after it. `make latency-depths` builds it at every accepted `PEAK_DEPTH`
  (at most 248 cycles at depth 32, 247 at 33 and 244 from 39 to 48), and `make latency-depths-bad` fails at depth 32 without the
  lookahead (253 cycles).
- Cycle equivalence with release 1.5 of every unit that release 2.0 changed
  but the scan, whose credit the head changes on purpose (`make equiv`,
  `tests/equiv/`, which lists `vtx_scan.sv` and `vtx_regs.sv` with their
  reasons and proves the other six units): a miter of the two proved with
  sby, seen failing on a copy
  with a register removed, on an SRAM clocked from a data input and on a
  change to a file that no unit covers (`make equiv-bad`), and on the plan's
  capture gates without the stall (`make equiv-capture-gate`).
- The testbench, the locked bench (9 runs; its status run now ends with 122
  short core resets). At the head every run passes at both periods but the
  edges run (open, below). With the edges replay brought to the
  specification's rules (`make standin-bench`), every run passes, coverage
  reaches 100% of lines and 99.65% of branches, mutants 29 of 30 in the main
  draw and 18 of 20 in control logic, and the gate-level runs pass on the
  landscape's synthesized and final netlists (18 of 18). `make random-start` passes
  every run from random register contents but the edges runs, which it
  reports open as `tb/pending` lists them.
- Constraints for `func` and `shift`, reading the core period and the port
  budgets of each grade from the modes' variables.
- The flow to GDS at 160.32 MHz: scan flops swapped in before the grid and
  eight chains stitched by location, bank and request registers anchored
  across the spine, sign-off's RC corners from the clock tree on, the clock
  trunk on Metal4 and Metal5 with every `clk` sink at equal depth, pins
  placed from a table of the release 1.1 abstract, shared tie cells, 99
  clusters of spare cells for metal-only fixes, setup repair without its
  rebuffering move, and the ECO stage on the routed database (run records 9,
  13, 16 to 19, 21 to 23, 25).
- The portrait derivative's flow variant from the same netlist
  (`flow/portrait/`, run record 26): the SRAM column on the west edge, each
  bank's registers and gates in its channel's east 400 um, the kernel, input
  unit and requests at the track gap's mouth, the register file's stall flags
  by the result port, scan pins under their chains, the ECO's clock copy
  beside its driver, 87 spare clusters, and the procedures that both layouts
  share.
- The own scripts that `make signoff` runs beside the sign-off command
  (four-state and random start at both periods, scan shift, floorplan, clock,
  hold share, utilization, outline, spare check, scan enable, port check and
  view timing), on both layouts where they read a layout. Four-state and
  random start simulate the RTL, which both layouts share.
  `make scan-enable-bad` fails at a bound of 0.5 ns.
  The four-state, random start, outline, spare and port checks fail on their
  bad inputs in CI. On the release 2.0 development build, `make
  scan-shift-bad` failed one chain, `make clock-check-bad` the skew (3.068 ns),
  and `make checks-bad` showed all 19 demonstrations of the floorplan, clock,
  hold-share and utilization checks failing as expected.
- The analysis scripts: path families, the SRAM read and the stall by
  endpoint class (`make path-families`), cells by class and unit, power by
  group and unit, power by gate, SRAM port, tree level and flop pin (`make
  power-activity`) and SRAM accesses not used (`make sram-use`).
- Releases 1.0 to 3.0, each signed off (run records 19 to 26). Release 2.0
  at both speed grades on one build, release 3.0 adding the derivative.

Open:

- The head is not signed off: four groups are open on the `tb/pending`
  rows, and its sign-off had given no verdict at 16:50 (above).
  The locked bench's edges run replays release 3.0's scan credit rules, so
  event 8 (the overflow event) transfers at 65 cycles where it gives 68, and
  event 24 (narrow then weak rows) at 135 where it gives 139; its other 23
  results land at its edge. Sign-off starts coverage, mutants and the
  gate-level runs only when every bench run passes. The bench's owner can
  take `tests/bench/edges_replay.patch`, which was written from the
  specification alone.
- The pool's hill room falls two edges after a token's hill stage, as the
  specification gives it, but no bench run tells that lag from a one-edge
  one: a replay with either makes the same issue decisions in the edges and
  latency runs.
- In the stand-in's draw (29 of 30 main, 18 of 20 control), main mutant 3
  (`u_kernel.k3_increment[68]`, bit 8 of the increment for bin b+3, stuck at
  0) survives. It cannot change a port: the largest tap for bin b+3 is 34
  (class 3, offset 3), so that increment is at most (34 x 63 + 8) >> 4 = 134
  and bit 8 is never 1. The two `first_row` mutants are caught only by a
  directed pair of the stand-in's bench, whose short event's first row waits
  exactly one cycle for room. That wait follows from the credit rules, so a
  later change to them can take it away without any run failing, and the
  locked bench has no such pair.
- `make scan-enable` fails on both layouts of the closing build: the
  `scan_en` edge reaches its last scan-enable pin at 28.141 ns in the
  landscape and 28.031 ns in the derivative, at slow with routed
  parasitics, against the bound of 28.0 ns (70% of the 40 ns shift period).
  Release 3.0 gave 22.827 and 24.707 ns. The tree is a chain of small
  buffers (design review H9) that the flow builds again with each netlist,
  and no build of this session held it. Sign-off times no change of
  `scan_en` (F16), so it does not see this.
- The closing build's `make signoff` was stopped after both layouts, and its
  own scripts, hand-offs and sign-offs were run by hand on the same build;
  the landscape's sign-offs started before its hand-off, so their `rebuilt`
  group found no built views (ERROR). At d6aa82b, with the views of this
  build committed, `signoff run --only lock,rebuilt` passes for the three
  configurations, and `--only equiv` of `vtx` passes with 278547b's RTL.
  `make four-state` at fb5ca84 did not compile (Icarus), and passes at both
  periods from 278547b, whose scan differs only in declaration order.
- `make latency-depths` builds the bench 17 times and takes about 17
  minutes, so CI leaves it out.

Open in release 3.0 and at the head (none of these fails a check of the
specification or of the grade):

- Design review F16: with the flow's setup cut and sign-off's case
  analysis, sign-off times no change of `scan_en` or `test_mode`. Both are
  static in every mode that sign-off times. `make scan-enable` times the
  `scan_en` edge against 70% of the shift period on each routed database;
  `test_mode` is static for a whole test session.
- Design review H14: in the derivative, the track inputs other than
  `trk_valid` run up to 832 um to their first cell at the track gap's east
  end, so their pin loads were up to 0.2125 pF (landscape 0.0193 pF) and
  `trk_valid`'s setup time 1.132 ns at slow in release 3.0. Sign-off passes with the
  specification's driving cell, and the integration notes give the figures.
  A trial with the port buffers fixed beside their pins
  (`runs/trials/port_buffers.sh`, run record 26) brought the loads to
  0.0118 pF and the sign-off setup margin to +0.163 ns; it is not released.
- Design review H5 (no clock taps into the derivative's channels), H8 (the
  second chip's TopMetal2 plan is assumed for the derivative's IR drop), H9
  (the `scan_en` tree is a chain of small buffers, now over its bound, above), H12 (the floorplan check does not hold the result port's
  place or the gap free of cells), H15 (128 nets cross the column without a
  pin in the strip), H18 (the trunk's last buffer is not fixed at its
  planned place) and H19 (peak list and merge spread over the strip).
- The landscape's scan pins are release 1.1's, and 5 of its 7 pairs are
  under their chains. The item is held in the derivative only.
- `views/portrait/` holds the derivative's abstract and Liberty views, as
  `views/` does the landscape's. Its GDS, netlists, SPEF and boundary SDC
  files are built by `make portrait-handoff` and not committed.
- CI (`.ci/run`, empty HOME) passed 29 of 29 steps at d6aa82b in 44 min 49 s,
  on a machine busy with the closing build's sign-offs; it passed 28 of 28
  at 0299ad9 in 21 min 4 s on a quiet one. Both are over its aim of 20
  minutes.
- The 160.32 MHz grade's least setup margin is +0.058 ns at slow, and the
  SRAM read's +0.093 ns. The memory sets that grade's ceiling, so no faster
  grade is possible with it (specification, Speed grades).
- The clock buffers above the leaves stay `sg13g2_buf_16`, where every level
  of the tree was to be sized to its load. Three attempts were made in
  release 1.3 and none was taken (run record 22).
- The SRAM enables are unchanged. About 3% of reads and 10% of writes are not
  used, worth about 0.1 mW for the reads (run record 22). `make sram-use`
  takes its SRAM model from the folder of the last `make function` run, and
  fails when that folder is missing.
- Spare clusters spread when the tree is legalized, and `make spare-check`
  sets no limit on that. It measures a register's reach to a cluster's
  centre, not to its cells (design review F12).
- Density is not checked by the sign-off command's DRC, and the SRAMs are
  checked as black boxes in DRC and LVS.
- Control mutants `is_peak` and the hill-stage clock-gate enable (91 and
  101 in the head's draw) survive and are listed. Both are equivalent at the
  ports, with the arguments in run record 12.
- Sign-off's comparison of the final netlist with the RTL leaves 4 of its
  21,463 compare points to random simulation.
- Repeated lines: the two hand-off Tcl scripts share an 11-line load
  preamble, `scripts/random_start.sh` repeats the kit-model check of
  `scripts/four_state.sh` (7 lines), as `scripts/latency_depths.sh` does,
  which also repeats `random_start.sh`'s clock-gate model and Verilator
  build (22 lines), `scripts/check_spares.tcl` repeats the
  database preamble of `scripts/check_hold_share.tcl` (13 lines), the spare
  trial repeats the route settings of `flow/eco.tcl` (7 lines),
  `scripts/analysis/families.tcl` and `stall.tcl` write their tables alike
  (8 lines), and the SRAM model of `tests/equiv/models/` repeats its port
  list for ports A and B. Release 3.0 added the scan-enable check's load
  preamble (8 to 10 lines like the floorplan, hold-share and utilization
  checks, and its input block has the shape of `check_clock.tcl`'s), the
  derivative's detour and anchor loops in the shape of `flow/anchor.tcl`'s
  (6 and 7 lines), and `break_db.tcl`'s turned SRAM beside its flipped one
  (12 lines). The two pin tables repeat one row shape, as generated by
  `scripts/pin_table.py`. The equivalence reference in `tests/equiv/ref/`
  repeats release 1.5's RTL on purpose (generated by
  `tests/equiv/gen_ref.py`), and the locked bench repeats one check block of
  its status run (16 lines), which the project does not change.

## Rebuilding a release

Main builds the current release with `make signoff` in a clean checkout.
Every release is rebuilt from its commit in a checkout of its own, with
`build/` empty:

    git checkout 7159229 && make signoff   # release 1.0, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/

    git checkout 0716e41 && make signoff   # release 1.0 again, then the ECO on it, both signed off
    make eco-handoff                       # the 1.1 views, in build/handoff-eco_taps/

    git checkout 99f9813 && make signoff   # release 1.2, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/

    git checkout 3834e76 && make signoff   # release 1.3, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/

    git checkout 41f57b9 && make signoff   # release 1.4, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/
    bash runs/trials/spare_trial.sh        # the metal-only trial of the spares, not part of the release

    git checkout ad11dbe && make signoff   # release 1.4 again, then its metal fix, release 1.5, both signed off
    make eco-handoff                       # the 1.5 views, in build/handoff-eco/

    git checkout 3386d20 && make signoff   # release 2.0, both grades signed off with every own script
    make handoff                           # its views at both grades, in build/handoff/

    git checkout 9c69daf && make signoff   # release 3.0, both layouts, vtx, vtx_160 and vtx_portrait signed off,
                                           # every own script, both hand-offs (build/handoff/, build/handoff-portrait/)

At 0716e41, `make eco-layout` alone gives the ECO's database,
`build/flow/eco_taps.odb`, once the 1.0 flow has run. Local tags may mark
the release commits, but a fresh clone has none and nothing needs them.

`make handoff` builds the GDS, the abstract, Liberty at the slow and fast
corners, both netlists, SPEF at both corners and the boundary SDC of each
mode from the final database, at 160.32 MHz and, with `_140` in their names,
at 140.28 MHz. It checks their ports and timing against the block. `make
views` copies the abstract and the Liberty views into `views/`, which serve
both grades; the views of releases 1.1, 1.4 and 1.5 are in
`views/release_*`. The pins, supply shapes and size of every abstract are
held equal to the release 1.1 abstract, to which the chip is routed.
`make portrait-handoff` builds the same views of the derivative at
140.28 MHz in `build/handoff-portrait/`, and `make portrait-views` copies
its abstract and Liberty views into `views/portrait/`. Its port check holds
the pins to their planned sides, order and layers, and to the committed
abstract.

## Tools

Required: `signoff` (the sign-off command of this machine, and only its
SIGNOFF PASS is signed off), Yosys with read_slang and yosys-abc,
SymbiYosys (sby) with Yices, Verilator, Icarus Verilog 13,
OpenROAD-flow-scripts and OpenROAD, KLayout, Python 3.11, GNU patch, flock
(util-linux), and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Test

    bash .ci/run

runs every target that `make ci-steps` prints: generated files
(`design_160.json` from `scripts/design_grade.py`, the tap tables, the cases
and the equivalence reference), model tests, the bench at both periods, the
cycle-equivalence proofs and their bad inputs, mutants and coverage through
`signoff` (open on `tb/pending`), the stand-in bench with the edges replay of
`tests/bench/edges_replay.patch` (bench, coverage and mutants), the four-state simulation at both periods and its bad input, the
bench from random register contents (seeds 1 to 8) at both periods with its
bad input, both layouts through placement side by side with the early
sign-off of `vtx`, `vtx_160` and `vtx_portrait` and both floorplan checks, the
outline check and its bad input, the spare check's bad input, the port check
of the committed views against the 1.1 abstract with its bad inputs, the pin
tables against their abstracts, and the derivative's port checks. `make
signoff` builds one synthesis and both layouts to GDS side by side
(landscape 8 threads, derivative 6), runs every own script on both and both
hand-offs, then the whole sign-off of the three configurations side by side,
each with `--record`.

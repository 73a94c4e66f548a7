# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip. Tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 with eight two-port SRAMs, signed off at two speed grades
of its core clock on one layout: 140.28 MHz (7.128 ns) and 160.32 MHz
(6.237 ns). It is built with OpenROAD-flow-scripts and our own Tcl hooks. The
block specification, the interface, the integration notes, the design review
and the release notes are in `doc/`, and the run records are in `runs/`.

<img src="runs/release20_layout.png" width="360" alt="Release 2.0 layout">

*Release 2.0 (run record 25): the SRAM columns on the core edges, the bank
logic in the channels between them, and scan, peak list and merge in the
middle band and spine. The spare clusters are in `runs/release20_spares.png`.*

## Release 3.0, in progress

<img src="runs/portrait_run9_layout.png" width="260" alt="Portrait derivative, run 9">

*The portrait derivative, run 9's development build (run record 26): the
SRAM column on the west edge with each bank in its channel, the track gap
between banks 1 and 2, and the rest of the logic in the strip.*

Release 3.0 adds a second layout of release 2.0's netlist for the second
correlator chip, the portrait derivative `vtx_portrait` (die 1,373.40 x
1,779.36 um, the landscape die turned on its side), to be signed off at
140.28 MHz against `signoff/vtx_portrait.limits.toml`. It is not yet signed
off, and release 2.0 below stays the current release. The landscape layout
is unchanged: its flow, run again from its floorplan with the procedures
that both layouts now share, gave release 2.0's final database byte for byte
(md5 f89d9593, run record 26).

The derivative has its own flow variant (`flow/portrait/`, `make
portrait-final`, build folder `build/portrait`), outline, pin table, views
(`views/portrait/`, from run 9), sign-off configuration
(`signoff/vtx_portrait.toml`) and power feed points. `make signoff` builds
both layouts side by side (8 and 6 threads) and signs off `vtx`, `vtx_160`
and `vtx_portrait`.

The figures below are run 9's development build (flow of commit 156c835,
views of 0950f6e), not a release build. `signoff run
signoff/vtx_portrait.toml` on it passed 30 groups, goals 8 of 8, DRC with the
kit's extra rules and LVS 10 of 10, and failed `record`, which needs the
closing build's `--record`. CI passed 28 of 28 at b12f271 (22 min 18 s).

| target at 140.28 MHz | limit | portrait, run 9 | landscape, release 2.0 | judged by |
|---|---|---|---|---|
| setup `func`, slow / typical / fast | met | +0.240 / +1.623 / +2.329 ns | +0.621 / +1.760 / +2.411 ns | `signoff` slack |
| setup `shift`, slow / typical / fast | met | +3.133 / +4.739 / +5.656 ns | +3.057 / +4.690 / +5.590 ns | `signoff` slack |
| hold, both modes, slow / typical / fast | at least +0.020 ns | +0.209 / +0.123 / +0.057 ns | +0.231 / +0.117 / +0.050 ns | `signoff` slack and goals |
| clock insertion, spread, skew | 2.7, 0.6, 0.6 ns | 2.173, 0.425, 0.449 ns | 2.260, 0.431, 0.382 ns | `make clock-check` |
| `clk` depth, port window | equal, 0.5 ns | 11 levels, 0.254 ns | 12 levels, 0.267 ns | `make clock-check` |
| power, workload | at most 32.0 mW | 29.156 mW | 31.214 mW | `signoff` power and goals |
| cell area, spares in | at most 760,000 um2 | 719,430 um2 | 741,442 um2 | `signoff` goals |
| standard cells but spares and ties | at most 38,500 | 36,284 | 37,011 | `make utilization` |
| hold-buffer share | under 8% | 0.45% | 0.38% | `make hold-share` |
| spare reach | 200 um (portrait), 180 um | 152.2 um, 87 clusters | 139.4 um, 99 clusters | `make spare-check` |
| `scan_en` edge at every scan-enable pin | within 28.0 ns | 24.707 ns | 22.827 ns | `make scan-enable` |
| static IR drop | within 3% | 0.077% | 0.08% | `signoff` ir |
| sign-off verdict | SIGNOFF PASS | 30 groups pass, record not yet made | SIGNOFF PASS | `signoff` |

Open for release 3.0:

- The closing build at run 9's flow in a clean checkout with `make
  signoff` (three sign-offs with `--record`), the record's commit and the
  three release runs. A closing build of run 7 was begun and stopped when a
  reading of run 5 found the two faults that run 9 fixes (design review H4,
  H7).
- Design review H5 (no clock taps into the channels), H8 (the second chip's
  TopMetal2 plan is assumed for the IR drop), H9 (the `scan_en` tree is a
  chain of small buffers) and H12 (the floorplan check does not hold the
  result port's place or the gap free of cells).
- The derivative's boundary SDC files and netlists are built but not
  committed, as for the landscape.

## Release 2.0

Release 2.0 is a new base-layer build of release 1.5's function, closed at
160.32 MHz and signed off at both grades on one database. Every port keeps
release 1.5's behaviour cycle for cycle. Release 1.5's `EMPTY` and `ID` are
in the RTL, and its five status flops are on the scan chains. The outline,
pins and supply shapes are those of the release 1.1 abstract.

The current release is 2.0, commit 3386d20, and it is signed off at both
grades. Every figure below comes from one closing build in a clean checkout
at 8 threads beside the lock, begun at 95d457f with `build/` empty. Commit
5fb60cc (the release 2.0 goals in both configurations, CI's tool list and
excerpts) was pulled into it during its flow, before any check read those
files. Its `make signoff` built the flow to GDS at 160.32 MHz, ran every own
script at both periods and the hand-off, and gave SIGNOFF PASS for
`signoff/vtx.toml` at 140.28 MHz and for `signoff/vtx_160.toml` at
160.32 MHz, 30 groups each with goals 8 of 8, DRC with the kit's extra rules
and LVS 10 of 10, in 139 minutes with the flow. Its `--record` was
committed at 3386d20.
`signoff run ... --release` of both configurations at 3386d20 on the same
build gave SIGNOFF PASS, 31 groups each (lock, rebuilt views, record 20 of 20
and goals 8 of 8 among them); as in earlier releases it leaves the kit's
extra DRC rules out above 10,000 cells, and `make signoff` ran them. Its final database is byte for byte that of the development build
of run record 25, and every sign-off figure equal but the simulator's run
time. Releases 1.0 (7159229), 1.1 (0716e41), 1.2 (99f9813), 1.3 (3834e76),
1.4 (41f57b9) and 1.5 (ad11dbe) are signed off too. The release notes in
`doc/releases.rst` give each release's changes and figures.

| target | limit (140.28 / 160.32 MHz) | release 2.0 at 140.28 MHz | at 160.32 MHz | judged by |
|---|---|---|---|---|
| setup, `func`, slow / typical / fast | met at 7.128 / 6.237 ns | +0.621 / +1.760 / +2.411 ns | +0.058 / +1.269 / +1.920 ns | `signoff` slack |
| setup, `shift`, slow / typical / fast | met at 40 ns, crossings one core period | +3.057 / +4.690 / +5.590 ns | +2.166 / +3.799 / +4.699 ns | `signoff` slack |
| TNS, every mode and corner | 0 | 0 | 0 | `signoff` slack |
| hold, both modes, slow / typical / fast | at least +0.020 ns | +0.231 / +0.117 / +0.050 ns | the same | `signoff` slack and goals |
| SRAM read, worst setup at slow | met | not read | +0.093 ns, capture clocks 0.060 to 0.124 ns after their SRAM's | `scripts/analysis/sram_read.tcl` |
| stall from `res_ready`, worst setup at slow | met | +0.621 ns | +0.130 ns (gates), +0.371 ns (SRAM pins) | `scripts/analysis/stall.tcl` |
| clock insertion delay | at most 2.7 ns | 2.260 ns | the same | `make clock-check`, `signoff` goals |
| clock spread, skew | at most 0.6 ns | 0.431 ns, 0.382 ns (sign-off 0.410 ns) | the same | `make clock-check`, `signoff` goals |
| `clk` depth, port-register window | equal, within 0.5 ns | 12 levels, 0.267 ns | the same | `make clock-check` |
| hold-buffer share | under 8% | 0.38% | the same | `make hold-share` |
| static IR drop | within 3% per rail | 0.08% | 0.09% | `signoff` ir |
| latency after an event's last track | at most 252 cycles | 111 cycles in the workload | 111 cycles | `signoff` bench |
| event interval | at most 252 cycles | 252 cycles | 252 cycles | `signoff` bench |
| power, workload | at most 32.0 / 36.6 mW | 31.214 mW | 35.641 mW | `signoff` power and goals |
| cell area, spares in | at most 760,000 um2 | 741,442 um2 | the same | `signoff` goals |
| standard cells other than spares and their tie cells | at most 38,500 | 37,011 | the same | `make utilization` |
| spare reach | every register within 180 um of a cluster | 139.4 um, 99 clusters | the same | `make spare-check` |
| pins, supply shapes, size | equal to release 1.1 | equal | the same | port check in `make handoff` |
| cycle equivalence with release 1.5 | every changed unit proved | 7 of 7 units | the same RTL | `make equiv` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

## State

Closed:

- The specification, the interface, the design review (rows F1 to F16 for
  release 2.0) and the reference model with its unit tests and generated
  cases.
- The RTL of every unit and of the top. It was frozen at commit 2006306
  together with the outline, and an RTL change after the freeze needs a
  reason from a report, a review or a failing test, named in its commit and
  its run record: the class 3 taps of release 1.1 (85f880a), the narrowed
  clock-gate enables of release 1.3 (28987db, 36de8b7), release 1.5's
  `EMPTY` and `ID` (folded into the source at e573420) and the retiming of
  the bank and scan units for 160.32 MHz (906debd, run record 25).
- Cycle equivalence of every changed unit with release 1.5 (`make equiv`,
  `tests/equiv/`): a miter of the two proved with sby, seen failing on a copy
  with a register removed, on an SRAM clocked from a data input and on a
  change to a file that no unit covers (`make equiv-bad`), and on the plan's
  capture gates without the stall (`make equiv-capture-gate`).
- The testbench, the locked bench of release 1.5 (9 runs), passing at both
  periods with mutants and coverage passing their bars at both (main draw 30
  of 30, control 18 of 20, lines 100%, branches 99.61%). `make random-start`
  passes 576 of 576 runs from random register contents at each period.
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
- The own scripts that `make signoff` runs beside the sign-off command
  (four-state and random start at both periods, scan shift, floorplan, clock,
  hold share, utilization, outline, spare check, port check and view timing).
  The four-state, random start, outline, spare and port checks fail on their
  bad inputs in CI. On the release 2.0 development build, `make
  scan-shift-bad` failed one chain, `make clock-check-bad` the skew (3.068 ns),
  and `make checks-bad` showed all 19 demonstrations of the floorplan, clock,
  hold-share and utilization checks failing as expected.
- The analysis scripts: path families, the SRAM read and the stall by
  endpoint class (`make path-families`), cells by class and unit, power by
  group and unit, power by gate, SRAM port, tree level and flop pin (`make
  power-activity`) and SRAM accesses not used (`make sram-use`).
- Releases 1.0 to 2.0, each signed off (run records 19 to 25). Release 2.0
  at both speed grades on one build.

Open (none of these fails a check of the specification or of the grade):

- Design review F16: with the flow's setup cut and sign-off's case
  analysis, a change of `scan_en` or `test_mode` is timed nowhere. Both are
  static in every mode that sign-off times.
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
- Control mutants 91 (`is_peak`) and 100 (hill-stage clock-gate enable)
  survive and are listed. Both are equivalent at the ports, with the
  arguments in run record 12. No mutant survives in logic that release 2.0
  changed.
- Sign-off's comparison of the final netlist with the RTL leaves 4 of its
  21,463 compare points to random simulation.
- Repeated lines: the two hand-off Tcl scripts share an 11-line load
  preamble, `scripts/random_start.sh` repeats the kit-model check of
  `scripts/four_state.sh` (7 lines), `scripts/check_spares.tcl` repeats the
  database preamble of `scripts/check_hold_share.tcl` (13 lines), the spare
  trial repeats the route settings of `flow/eco.tcl` (7 lines),
  `scripts/analysis/families.tcl` and `stall.tcl` write their tables alike
  (8 lines), and the SRAM model of `tests/equiv/models/` repeats its port
  list for ports A and B. The equivalence reference in `tests/equiv/ref/`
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
`signoff`, the four-state simulation at both periods and its bad input, the
bench from random register contents (seeds 1 to 8) at both periods with its
bad input, the flow through placement with the early sign-off at both grades
and the floorplan check, the outline check and its bad input, the spare
check's bad input, the port check of the committed views against the 1.1
abstract with its bad inputs and the pin table against the abstract. `make
signoff` builds the flow to GDS at 160.32 MHz, runs every own script and the
hand-off, then the whole sign-off at both grades side by side, each with
`--record`.

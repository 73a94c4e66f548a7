# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip. Tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 at 140.28 MHz (7.128 ns) with eight two-port SRAMs,
built with OpenROAD-flow-scripts and our own Tcl hooks. The block
specification, the interface, the integration notes, the design review and
the release notes are in `doc/`, and the run records are in `runs/`.

<img src="runs/release15_taken.png" width="360" alt="Release 1.5: taken spares and the nets routed again">

*Release 1.5, the metal fix of release 1.4 (run record 24): the spares it
took and the nets it routed again, over release 1.4's 72 spare clusters. The
toggle path runs from the output unit on the east edge to the register unit
below the north pins. The SRAM columns sit on the core edges, the bank logic
in the channels, and scan, peak list and merge in the middle band and
spine.*

## Release 1.5

The current release is 1.5, commit ad11dbe, and it is signed off. It is a
metal revision of release 1.4: it adds `STATUS` bit 2, `EMPTY`, set once for
each result with a vertex count of zero, and reads `ID` as 0x5654_5802. The
change is made on release 1.4's routed database with its spare cells, so
every cell, its place and orientation, the fill, the pins and the outline are
those of release 1.4. The RTL, bench and flow of release 1.4 stay as they
are, and `eco/` holds the patches and the ECO scripts.

Every figure below comes from one closing build in a clean checkout at 8
threads beside the lock, at commit 72ef231. Its `make signoff` built release
1.4 and signed it off (SIGNOFF PASS, 31 groups, record 20 of 20), then made
the fix and signed that off with `signoff/vtx_eco_status.toml` (SIGNOFF PASS,
31 groups, goals 11 of 11), with every own script passing on both. Its
`--record` was committed at ad11dbe, and `signoff run
signoff/vtx_eco_status.toml --release` at ad11dbe on the same build gave
SIGNOFF PASS (32 groups, lock, rebuilt views, record 20 of 20 and goals 11 of 11 among them) (run record 24). Releases 1.0 (commit 7159229), 1.1 (0716e41),
1.2 (99f9813), 1.3 (3834e76) and 1.4 (41f57b9) are signed off too. The
release notes in `doc/releases.rst` give each release's changes and figures.

| target | limit | release 1.5 | judged by |
|---|---|---|---|
| setup, `func`, slow / typical / fast | met at 7.128 ns | +0.326 / +1.672 / +2.403 ns | `signoff` slack |
| setup, `shift`, slow / typical / fast | met at 40 ns | +3.698 / +5.031 / +5.803 ns | `signoff` slack |
| hold, every corner and mode | at least +0.020 ns | +0.050 ns at fast | `signoff` slack and goals |
| new paths of the fix, setup at slow / hold at fast | met, at least +0.020 ns | +4.017 / +0.205 ns | `make eco-report` |
| clock insertion delay | at most 2.7 ns | 2.251 ns | `make eco-clock-check` |
| clock spread of insertion, skew with CRPR | at most 0.6 ns | 0.432 ns, 0.491 ns | `make eco-clock-check` |
| `clk` depth, port-register window | equal, within 0.5 ns of the mean | 12 levels, 0.261 ns | `make eco-clock-check` |
| hold-buffer share | under 8% | 0.37% | `make eco-hold-share` |
| static IR drop | within 3% per rail | 0.05% | `signoff` ir |
| latency after an event's last track | at most 252 cycles | 111 cycles in the workload | `signoff` bench |
| event interval | at most 252 cycles | 252 cycles | `signoff` bench |
| power, workload | at most 32.0 mW | 30.749 mW | `signoff` power and goals |
| cell area, spares in | at most 740,000 um2 | 710,945 um2 | `signoff` goals |
| standard cells other than spares and their tie cells | at most 36,000 | 35,541 | `make eco-utilization` |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | `signoff` frozen and goals |
| nets routed again | at most 1% of 36,644 | 79 | `signoff` frozen and goals |
| spares | taken ones used, every other as planned | 29 taken and used, 1,771 as planned | `make eco-spare-check` |
| pins, supply shapes, size | equal to release 1.1 | equal | port check in `make eco-handoff` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

## State

Closed:

- The specification, the interface, the design review and the reference
  model with its unit tests and generated cases.
- The RTL of every unit and of the top, frozen at commit 2006306 together
  with the outline. An RTL change after the freeze needs a reason from a
  report, a review or a failing test, named in its commit and its run record.
  The class 3 taps of release 1.1 (commit 85f880a) and the narrowed
  clock-gate enables of release 1.3 (commit 28987db, with the fix of review
  finding G1 at 36de8b7) are such changes, and the netlist still gives the
  frozen outline.
- The testbench, 12 of 12 runs, with mutants and coverage passing their
  bars (main draw 30 of 30, mutant 5 killed by two directed events of the
  `edges` case from release 1.4). It starts from a power-on reset, and
  `make random-start` passes 512 of 512 runs from random register contents
  (seeds 1 to 64, in `make signoff`; seeds 1 to 8 in CI).
- Constraints for `func` and `shift`, with the cells' fanout limit.
- The flow to GDS: scan flops swapped in before the grid and eight chains
  stitched by location, bank and request registers anchored across the
  spine, sign-off's RC corners from the clock tree on, the clock trunk on
  Metal4 and Metal5 with every `clk` sink at equal depth, pins placed from a
  table of the release 1.1 abstract, shared tie cells, 72 clusters of spare
  cells for metal-only fixes, and the ECO stage on the routed database, which
  also routes again nets with open segments or partial parasitics (run
  records 9, 13, 16 to 19, 21 to 23).
- The own scripts that `make signoff` runs beside the sign-off command
  (four-state, random start, scan shift, floorplan, clock, hold share,
  utilization, outline, spare check, port check and view timing). The
  four-state and scan shift simulations, the random start and the spare check
  are each seen to fail on a bad input, and the port check fails on an
  abstract pin without its antenna figure.
- The analysis scripts: cells by class and unit (`scripts/cell_classes.tcl`),
  power by group and unit (`scripts/power_groups.py`), power by gate, SRAM
  port, tree level and flop pin (`make power-activity`) and SRAM accesses not
  used (`make sram-use`).
- Releases 1.0 to 1.4, each signed off by a whole `make signoff` and a
  release run (run records 19 to 23). A metal-only trial on the release 1.4
  database joined two spares into a made-up change and passed sign-off's
  frozen check with the base layers kept (run record 23).
- Release 1.5, the metal fix of release 1.4 with `EMPTY` and the new `ID`
  (run record 24). The patches in `eco/` apply to a copy, and 8 of the
  bench's 9 runs, the new `status` run among them, fail on release 1.4's RTL
  (`make eco-bench-old-rtl`, in CI). `eco/status_plan.py` finds the cone by function
  and `eco/status_fix.tcl` takes 29 spares and routes 73 nets.
  `signoff/vtx_eco_status.toml` keeps the base layers, pins, pin order,
  outline, ports and clock tree of release 1.4. The own scripts run on the
  fix too, with `make eco-spare-check` holding the taken spares as its list
  gives them (seen failing on a list with one wrong spare), `make
  eco-function-check` comparing the touched registers with the patched RTL
  synthesized again and `make eco-report` giving the new paths' slack (each
  seen failing on release 1.4's netlist or database). The design review has
  rows E1 to E15, and the integration notes are measured on release 1.5.

Open (none of these fails a check of the specification):

- The 492 clock buffers above the leaves stay `sg13g2_buf_16` and take
  5.01 mW, where every level of the tree was to be sized to its load. Three
  attempts were made: every level by the leaves' rule (insertion 3.99 ns, spread
  1.28 ns, at the clock tree), the level above the leaves by that rule
  (spread 0.685 ns, skew 0.757 ns, at global route), and that level all
  `sg13g2_buf_8` (29.948 mW, skew 0.550 ns against 0.6, taken to GDS but not
  signed off in whole). The third is the best, and it is left for a later
  release because it needs another closing build (run record 22).
- The SRAM enables are unchanged. Reads of a forwarded word are already left
  out, but about 3% of reads and 10% of writes are still not used, worth
  about 0.1 mW for the reads. What leaves them unused was not traced (run
  record 22).
- `make sram-use` takes its SRAM model from the folder of the last `make
  function` run, and fails when that folder is missing.
- Repair buffers stay at 5,145 in release 1.2 (run record 21), 5,140 in
  release 1.3 and 5,150 in release 1.4 (cell classes of the released builds,
  kept with run records 22 and 23).
  They follow the fanout and slew limits over the frozen floorplan's
  distances, and a repair of the 1.0 placement from scratch inserted as many
  (run record 21). `scan_en` alone took 1,064 in release 1.0. Setup repair
  strings `rebuffer` cells in chains of fanout 1 (41 cells in chains of three
  or more in release 1.2), and a repair without its buffer move closed worse,
  so the chains stay.
- The margin to the cell goal of 36,000 is 459 cells in release 1.4, with
  the spares counted beside it (460 in release 1.3, 203 in release 1.2),
  because of the repair buffers above.
- Spare clusters spread when the tree is legalized, the widest to 145 x
  72 um, and `make spare-check` sets no limit on that.
- Release 1.5: the five new flops are off the scan chains, and in scan
  capture the new pending flag makes `status_launch` and the release 1.4
  logic behind it unknown to a pattern generator (design review E4). The
  lost faults were not counted, since the project has no pattern generator,
  and the proposed remedy (a spare multiplexer that holds the new term off
  in test mode) was not built.
- Release 1.5: `make eco-function-check` is a random comparison of 65,536
  patterns and is weak on wide cones (32 of 65,536 patterns showed the
  `hrdata[2]` change on release 1.4's netlist). Sign-off's `equiv` is the
  proof. Spares are taken greedily in the plan's order, so two read-data
  gates sit 190 to 198 um from their nets (over 4.8 ns of slack). The setup
  times of 13 AHB inputs in the release 1.5 views grew by up to 0.68 ns at
  slow, since their paths now pass the fix's gates (integration notes, Port
  timing).
- Density is not checked by the sign-off command's DRC, and the SRAMs are
  checked as black boxes in DRC and LVS.
- Control mutants 91 (`is_peak`) and 100 (hill-stage clock-gate enable)
  survive and are listed. Both are equivalent at the ports, with the
  arguments in run record 12.
- The two hand-off Tcl scripts share an 11-line load preamble,
  `scripts/random_start.sh` repeats the kit-model check of
  `scripts/four_state.sh` (7 lines), `scripts/check_spares.tcl` repeats the
  database preamble of `scripts/check_hold_share.tcl` (13 lines), and the
  spare trial repeats the route settings of `flow/eco.tcl` (7 lines).
- Release 1.5's scripts repeat the route settings of `flow/eco.tcl` in
  `eco/status_fix.tcl` (7 lines), and that script writes its nearest-candidate
  search twice, for spares and for clock leaves (8 lines), and the floorplan check's bad-input builder repeats
  a chain walk of its own and of `scripts/check_floorplan.tcl` (10 lines).
  `flow/eco.tcl` is release 1.4's flow and was left as it is.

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

At 0716e41, `make eco-layout` alone gives the ECO's database,
`build/flow/eco_taps.odb`, once the 1.0 flow has run. Local tags v1.0, v1.1
and v1.2 may mark the same commits, but a fresh clone has none and nothing
needs them.

`make handoff` builds the GDS, the abstract, Liberty at the slow and fast
corners, both netlists, SPEF at both corners and the boundary SDC of each
mode from the final database, and checks their ports and timing against the
block. `make views` copies the abstract and the Liberty views into `views/`.
The pins, supply shapes and size of every abstract are held equal to the
release 1.1 abstract in `views/release_1.1/`, to which the chip is routed.

## Tools

Required: `signoff` (the sign-off command of this machine, and only its
SIGNOFF PASS is signed off), Yosys with read_slang, Verilator, Icarus
Verilog 13, OpenROAD-flow-scripts and OpenROAD, KLayout, Python 3, GNU
patch, flock (util-linux), and the
IHP SG13G2 PDK under `$PDK_ROOT`.

## Test

    bash .ci/run

runs every target that `make ci-steps` prints: generated files, model tests,
the bench, mutants and coverage through `signoff`, the four-state simulation
and its bad input, the flow through placement with the early sign-off and the
floorplan check, the outline check, the spare check's bad input, the port
check of the committed views against the 1.1 abstract with its bad inputs,
the pin table against the abstract, and the bench from random register
contents (seeds 1 to 8) with its bad input, and for release 1.5 the patched
model's tests, the bench, the four-state simulation and random start on the
patched copy and the bench on release 1.4's RTL, which must fail. `make
signoff` builds release 1.4 to GDS, makes the release 1.5 fix on it, and runs
the whole sign-off, the own scripts (random start with seeds 1 to 64 among
them) and the hand-off views of both.

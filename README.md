# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip. Tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 at 140.28 MHz (7.128 ns) with eight two-port SRAMs,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

Release 1.3, commit 3834e76, takes power out of the clock leaves and of
registers that were clocked while they held, as a drop-in with the function,
outline and abstract of release 1.1 (see Release 1.3): 30.695 mW on the
workload against release 1.2's 37.26. Its closing build, from a clean
checkout at b8c7c7f, gave SIGNOFF PASS in `make signoff` with every goal met
and every own script passing, and `signoff run signoff/vtx.toml --release`
at 3834e76 on that build gave SIGNOFF PASS (runs/22).
Releases 1.0 (commit 7159229), 1.1 (commit 0716e41) and 1.2 (commit 99f9813)
are signed off too and are rebuilt from their commits (see Earlier
releases). Local tags v1.0, v1.1 and v1.2 may mark the same commits, but a
fresh clone has none and nothing needs them.
The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their fixes are in
`doc/design_review.rst`. Run records are in `runs/`.

RTL freeze: the RTL is frozen at commit 2006306, its last change, with the
outline: core 1759.20 x 1353.24 um (10.08, 10.08 to 1769.28, 1363.32), die
1779.36 x 1373.40 um, die area 2,443,773 um2, at a starting utilization of
53% and 1.3:1 (`flow/outline.mk`, held by `make outline-check`). An RTL
change after the freeze needs a reason from a report, a review or a failing
test, named in its commit and in `runs/`. The class 3 tap change of release
1.1 entered the source at commit 85f880a, with release 1.1 as its reason
(runs/21), and the netlist still gives the frozen outline. The narrowed
clock-gate enables of release 1.3 entered at commit 28987db, with the power
tables of runs/22 as their reason, and the netlist still gives the frozen
outline.

![Final routed layout of release 1.3 (closing build at b8c7c7f, runs/22): SRAM columns on the core edges, bank logic in the channels, scan, peak list and merge in the middle band and spine, Metal5 channel traffic in pink](runs/release13_layout.png)

## Release 1.3

Release 1.3 brings the workload's power down where release 1.2 spends it
(runs/22). `make power-activity` reads a sign-off run's database, parasitics
and workload activity and splits the power by clock gate, SRAM port, clock
tree level and flop pin. On release 1.2 it showed 1,311 leaf `sg13g2_buf_16`
driving 40.6 fF each for 5.60 mW of internal power, and four gate groups
clocked in every cycle while their registers held. `make sram-use` counts
the SRAM accesses whose data is not used.

- Clock leaves are sized to their load after the tree (`flow/clock_size.tcl`,
  derived in the specification under "Clock buffer sizes"), the ECO's clock
  copies too. The buffers above the leaves stay `sg13g2_buf_16` (see Open).
- The bank capture gates, the input gate and the register file's two gates
  open only in cycles in which a register below them loads (specification,
  "Clock gating"). The register file's synchronizers are on always-open gates
  of their own.
- The `hclk` port drives one buffer beside its pin, in front of both `hclk`
  gates, sized by the leaves' rule (`flow/clock_trunk.tcl`).
- The ECO stage finds wire paths of one point, which the router once left as
  an open clock net with no violation reported, and routes those nets again
  (`flow/route_opens.tcl`).

| target | goal | 1.2 (runs/21) | 1.3 (runs/22) | judged by |
|---|---|---|---|---|
| power, workload | at most 32.0 mW | 37.26 mW | 30.695 mW | `signoff` goals |
| clock network, registers, SRAMs, logic | | 13.21, 11.18, 9.48, 3.39 mW | 8.11, 9.74, 9.48, 3.37 mW | `signoff` power, `scripts/power_groups.py` |
| cell area | at most 740,000 um2 | 723,592 um2 | 683,978 um2 | `signoff` goals |
| standard cells | at most 36,000 | 35,797 | 35,540 | `make utilization` |
| hold slack, every corner and mode | at least +0.020 ns | +0.052 ns | +0.051 ns | `signoff` goals |
| setup func, slow / typ / fast | met | +0.159 / +1.693 / +2.388 ns | +0.293 / +1.645 / +2.388 ns | `signoff` slack |
| setup shift, slow / typ / fast | met | +3.723 / +5.037 / +5.800 ns | +3.975 / +5.246 / +5.956 ns | `signoff` slack |
| clock insertion, spread, skew | 2.7, 0.6, 0.6 ns | 2.223, 0.444 ns skew | 2.254, 0.430, 0.456 ns | `make clock-check` |
| equal `clk` depth, port window | equal, 0.5 ns | 11 levels, 0.233 ns | 12 levels, 0.270 ns | `make clock-check` |
| hold-buffer share | under 8% | 0.75% | 0.41% | `make hold-share` |
| IR drop | within 3% | passed | passed | `signoff` ir |
| pins, supply shapes, size | equal to 1.1 | equal | equal | port check in `make handoff` |
| outline | frozen | frozen | frozen | `make outline-check` |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | `signoff` |

The 1.3 figures come from one closing build in a clean checkout at 8
threads beside the lock, flow at commit b8c7c7f. Its first `make signoff`
failed only sign-off's `rebuilt` group, since the committed views were still
1.2's; that run was stopped, the build's views were committed at de71a00,
and `make signoff` ran again there on the same build. It gave SIGNOFF PASS
with 30 groups passed, goals 6 of 6, DRC with the kit's extra rules in
3,899 s and LVS 10 of 10, and every own script passed: four-state, scan
shift, floorplan, clock, hold share, utilization, outline, the port check
against the 1.1 pins and view timing (runs/22). Its `--record` wrote the
`vtx` rows of `runs/signoff.csv`, committed at 3834e76
(`runs/excerpts/release13_make_signoff.txt`). `signoff run signoff/vtx.toml
--release` at 3834e76, in that checkout and on the same build, gave SIGNOFF
PASS with 31 groups passed, `lock` 3 of 3, `rebuilt` 3 of 3, `record` 20 of
20 and `goals` 6 of 6 (`runs/excerpts/release13_signoff.txt`). It left the
kit's extra DRC rules out, as the command does for a release of over 10,000
cells; the `make signoff` run ran them and passed. Release 1.3 is commit
3834e76.
The chip receives the views of `make handoff` on that build, with the
abstract and Liberty views committed in `views/`.

## Release 1.2

Release 1.2 is a rebuild, not an ECO, because the area it recovers sits in
every part of the placement: one tie cell for each register without a reset
(every flop of the library has a reset pin) and the clock tree's dummy loads.
What changed (runs/21):

- the class 3 taps of release 1.1 are in the source, so the rebuild carries
  the chip's function, and `tb/` is the locked bench;
- pins of one tie kind share a tie cell, at most 8 within 50 um, derived in
  the specification from the fanout limit, the default capacitance limit and
  the antenna ratio (`flow/tie_share.tcl`); an SRAM's tied pins share along
  its pin edge with the cell at its pin;
- the tree builder's dummy loads are off;
- every signal pin is placed from `flow/pin_table.tcl`, which
  `scripts/pin_table.py` writes from the 1.1 abstract, so the pin placer
  chooses nothing, and the port check holds the new abstract's signal pins,
  supply shapes and size equal to those of `views/release_1.1/vtx.lef`;
- the ECO stage ends only with at least +0.025 ns of fast hold, since its
  first round had judged its own clock edits on the placement estimate and
  let 7.5 ps through in 1.0.

The abstract is unchanged: the port check of the closing build found its
165 signal pins, 177 supply shapes and size equal to 1.1's. Only the antenna
figures of some pins and the Liberty timing differ.

| target | specification or goal | release 1.1 | release 1.2 | source |
|---|---|---|---|---|
| standard cells | at most 36,000 | 42,898 | 35,797 | `make utilization` |
| cell area | at most 740,000 um2 | 776,569 um2 | 723,592 um2 | `signoff` goals |
| power, workload | at most 37.79 mW | 37.79 mW | 37.26 mW | `signoff` power and goals |
| setup, both modes | met | +0.1315 ns at slow | +0.1588 ns at slow | `signoff` slack |
| hold, every corner of both modes | at least +0.020 ns | +0.0075 ns at fast | +0.0524 ns at fast | `signoff` slack and goals |
| clock insertion | at most 2.7 ns | 2.166 ns | 2.223 ns | `make clock-check` |
| clock skew with CRPR | at most 0.6 ns | 0.404 ns | 0.444 ns | same |
| equal clock depth | equal | 11 levels | 11 levels | same |
| port-register window | within 500 ps of the mean | 169 ps | 233 ps | same |
| hold-buffer share | under 8% | 0.40% | 0.75% | `make hold-share` |
| utilization | 53% starting | 65.12% final | 62.88% final | `make utilization` |
| pins, supply shapes, size | equal to 1.1 | | equal | port check in `make handoff` |
| outline | frozen | frozen | frozen | `make outline-check`, `signoff` goals |

The 1.2 figures come from one closing build in a clean checkout at 8
threads: flow stages at commit 0fac72c, the ECO stage at 77183d0 (which
changes only `flow/eco.tcl` and was taken in before that stage ran), views
committed at 3a0ef94. `make signoff` there at 3a0ef94 gave SIGNOFF PASS with
29 groups passed, goals 6 of 6, DRC with the kit's extra rules in 3,123 s
and LVS 10 of 10, and every own script passed: four-state, scan shift,
floorplan, clock, hold share, utilization, outline, port check against the
1.1 pins and view timing (`runs/excerpts/release12_make_signoff.txt`). That
checkout had no lock beside it, so its `lock` group was not applicable.
Its `--record` wrote the `vtx` rows of `runs/signoff.csv`, committed at
99f9813. `signoff run signoff/vtx.toml --release` at 99f9813, in a checkout
beside the lock and on the same build, gave SIGNOFF PASS with 31 groups
passed, `lock` 3 of 3, `record` 20 of 20 and `goals` 6 of 6
(`runs/excerpts/release12_signoff.txt`). As for 1.0 and 1.1, the command
left the kit's extra DRC rules out for a release of this size, and the
`make signoff` run ran them and passed. Release 1.2 is commit 99f9813, tag
v1.2. Its abstract and Liberty views are those of `views/` at 99f9813.

![Final routed layout of release 1.2 (closing build of runs/21)](runs/release12_layout.png)

## State

Closed:
- specification, interface, design review table, reference model with its
  unit tests and generated cases;
- RTL of every unit and the integrated top; RTL freeze with the outline, and
  the class 3 tap change of release 1.1 in the source (runs/21);
- testbench: 12 of 12 runs, and mutants and coverage pass their bars; the
  bench is locked from release 1.2 on;
- four-state simulation (`make four-state`) and scan shift simulation
  (`make scan-shift`), each seen to fail on a bad input;
- constraints for `func` and `shift`, with the cells' fanout limit;
- flow to GDS: scan swapped before the grid and eight chains stitched by
  location, bank and request registers anchored across the spine
  (runs/09), sign-off's RC corners from the clock tree on (runs/16), the
  clock trunk on Metal4 and Metal5 with every `clk` sink at 11 levels
  (runs/17), and the ECO stage on the routed database (runs/13, 18, 19);
- releases 1.0 and 1.1, signed off and rebuilt from their commits (runs/19,
  runs/20);
- pins held at the release 1.1 abstract from a generated table, with the
  port check holding pins, supply shapes and size (runs/21);
- shared tie cells, no dummy loads in the clock tree, and the ECO stage's
  hold target (runs/21);
- the cell count by class and unit (`scripts/cell_classes.tcl`) and the
  power split by group and unit (`scripts/power_groups.py`);
- antenna figures in the abstract, each signal pin with the gate area behind
  it or the diffusion area at it, and the port check fails on a pin without
  one (`make port-check-bad`);
- the probe from random register contents (`make random-start`), whose
  failures are traced to the bench (see below).
- release 1.2: the area recovery rebuild, its closing build and `make
  signoff` (runs/21), with every goal met;
- power tables by gate, SRAM port, tree level and flop pin (`make
  power-activity`) and SRAM accesses not used (`make sram-use`), on release
  1.2 (runs/22);
- clock leaves sized to their load, and four clock-gate enables narrowed,
  each judged at the clock tree and global route, and the gate change
  reviewed afresh, with its two findings fixed (runs/22, design review);
- release 1.3: its closing build, `make signoff` with SIGNOFF PASS and every
  goal met, the record, the views and the release run (runs/22); the open
  clock net and the `hclk` port buffer of the build before it are fixed in
  the flow.

Open (none of these fails a check of the specification):
- the clock buffers above the leaves stay `sg13g2_buf_16`, where every level
  of the tree was to be sized to its load. Three attempts: every
  level by the leaves' rule (insertion 3.99 ns, spread 1.28 ns, at the clock
  tree), the level above the leaves by that rule (spread 0.685 ns, skew
  0.757 ns, at global route), and that level all `sg13g2_buf_8` (29.948 mW,
  skew 0.550 ns against 0.6, taken to GDS but not signed off in whole). The
  third is the best figure and is left for a later release (runs/22). The
  492 upper `sg13g2_buf_16` take 5.01 mW;
- the SRAM enables are unchanged. Reads of a forwarded word are already
  left out; about 3% of reads and 10% of writes are still not used, worth
  about 0.1 mW for the reads; what leaves them unused was not traced
  (runs/22);
- `make sram-use` takes its SRAM model from the folder of the last `make
  function` run, and fails when that is missing;
- mutant 5 (bit 2 of peak-list slot 0's data stuck at 1) survives the locked
  bench in the sign-off runs of 1.2 and 1.3, and the group passes. It is not
  equivalent: it can mark a peak split or change an event's split width, so
  it is a gap of the locked bench, argued from the RTL in runs/12 and not
  run;
- RTL runs of the bench from random register contents (`make random-start`,
  Verilator's `+verilator+rand+reset+2`, seeds 1 to 8) fail 27 of 64 runs:
  seeds 5 to 7 of every run and seeds 2, 3 and 8 of the edges run. The cause
  is in the locked bench. Its `rst_n` is low from time 0, so when the reset
  synchronizer starts at 0 the core reset never has an edge, and registers
  behind a closed clock gate keep their start values in RTL simulation. A
  bench copy that holds `rst_n` high for three clock edges first passes 320
  of 320 runs, and no RTL register is at fault (runs/21). The target stays
  out of CI until the bench changes;
- repair buffers stay at 5,145: they follow the fanout and slew limits over
  the frozen floorplan's distances, and a repair of the 1.0 placement from
  scratch inserted as many (runs/21). `scan_en` alone takes 1,064. Setup
  repair strings `rebuffer` cells in chains of fanout 1 (41 cells in chains
  of three or more in 1.2); a repair without its buffer move closed worse,
  so the chains stay;
- the margin to the cell goal is 203 cells;
- density is not checked by the sign-off command's DRC, and the SRAMs are
  checked as black boxes in DRC and LVS;
- mutants: control mutants 91 (`is_peak`) and 100 (hill-stage clock-gate
  enable) survive and are listed; both are equivalent at the ports, with the
  arguments in runs/12;
- the two hand-off Tcl scripts share an 11-line load preamble, and
  `scripts/random_start.sh` repeats the kit-model check of
  `scripts/four_state.sh` (7 lines);
- the integration notes' figures are those named in each of their sections.

## Closing run of release 1.0

The closing build ran from a clean checkout at 8 threads with the flow of
commit 480c127: the clock trunk on Metal4 and Metal5 and the ECO stage that
feeds a slow clock sink from a copy of its driver (runs/19). `make signoff`
ran in that checkout at commit 0c78108, which adds only the views built from
its final database. Its `--record` wrote the same `runs/signoff.csv` as a
run of every group but DRC and LVS on that database at commit 7159229, where
the file is committed.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes | met | +0.132 ns at slow, TNS 0 | `signoff` slack, 42 of 42 items |
| hold, every corner | met | +0.0075 ns at fast, TNS 0 | same |
| slew, capacitance, fanout | within Liberty and the constraints | met | `signoff` electrical, 19 of 19 |
| clock-pin slew | at most 150 ps at typical | 89.5 ps worst | `signoff` clocks, 16 of 16 |
| clock insertion delay | at most 2.7 ns | 2.166 ns | `make clock-check`, extracted at sign-off's RC |
| clock skew, spread of insertion | at most 0.6 ns | 0.396 ns | same |
| clock skew, register pairs with CRPR | at most 0.6 ns | 0.404 ns | same |
| equal clock depth | equal | 11 levels for all 6,115 `clk` sinks | same |
| port-register window | within 500 ps of the mean | 169 ps | same |
| hold-buffer share | under 8% | 0.40% (188 cells) | `make hold-share` |
| cells, utilization | about 31,000 placed; 53% starting | 42,836 standard cells; 53.08% starting, 65.08% final | `make utilization` |
| latency, workload | at most 252 cycles | 111 | `signoff` bench |
| latency, worst directed pair | at most 252 cycles | 158 | same |
| event interval | at most 252 cycles | 252 | same |
| bench | every run passes | 12 of 12 | same |
| mutants | 85% and 70% | 30 of 30 (one more proved equivalent), 18 of 20 | `signoff` mutants |
| coverage | 90% lines and branches | 100% lines, 99.56% branches | `signoff` coverage |
| power, workload | | 37.76 mW | `signoff` power |
| static IR drop | | 0.70 mV (0.06%) | `signoff` ir |
| scan shift, four-state, floorplan, outline | pass | pass | own scripts in `make signoff` |
| global route, detailed route | no overflow, no violation | 40 overflows after the first pass and none at the end, 0 violations | flow logs |
| LVS, routing, antennas, grid, equivalence, gate-level simulation, crossings, placement, macros | pass | pass | `signoff`, `make signoff` run |
| DRC | clean | pass, 3 of 3 items with the kit's extra rules in 3,748 s (SRAMs as black boxes) | same |

The verdict of that `make signoff` is SIGNOFF PASS, 30 groups passed, with
every own script passing (`runs/excerpts/closing3_signoff.txt`). Setup and
hold per mode and corner are in runs/19. No path has negative slack, so every
TNS is 0.

The cell count stays above 31,000 at the lowest accepted `PEAK_DEPTH`
because every flop of the library has a reset pin, so each register without
a reset gets its own tie cell, and repair adds about 4,000 buffers. Cells by
unit at synthesis (`scripts/cells_by_unit.py` on a hierarchical synthesis):
scan 11,261, peak list 6,883 at depth 40, merge 3,857, banks 3,860 for four,
kernel 2,905, registers 742, output 473, input 210.

Earlier closing builds are in runs/18: the first failed sign-off on one
clock pin's slew (365 ps at typical against 150 ps) and missed equal clock
depth (7 to 13 levels), and the second fixed the pin with a buffer that
added a level.

## Release 1.0

Release 1.0 is commit 7159229. `signoff run signoff/vtx.toml --release` on
the closing build's final database gave SIGNOFF PASS with 31 groups passed
(`runs/excerpts/release_signoff.txt`); as the command does for a release of
over 10,000 cells, its DRC left the kit's extra rules out, and the
`make signoff` run at 0c78108 ran them and passed. The chip receives, from
`make handoff` on a clean checkout after `make signoff`:

| view | file | size |
|---|---|---|
| layout with the SRAMs merged | `vtx.gds` | 60.9 MB |
| abstract | `vtx.lef` (committed in `views/`) | 46 kB |
| timing model, slow and fast | `vtx_slow_1p08V_125C.lib`, `vtx_fast_1p32V_m40C.lib` (committed in `views/`) | 116 kB each |
| netlist, without and with physical cells | `vtx.v`, `vtx.physical.v` | 5.9 MB, 19.5 MB |
| parasitics, max and min RC | `vtx.slow.spef`, `vtx.fast.spef` | 47.3 MB each |
| boundary constraints, each mode at each corner | `vtx_func.*.sdc`, `vtx_shift.*.sdc` | 46 kB each |

with the sign-off reports of the run in `build/signoff/vtx/` and the
integration notes in `doc/integration.rst`.

## Release 1.1

Release 1.1 gives resolution class 3 Gaussian taps of sigma 1.6 bins in
place of 1.8 bins, from the same generator, rounding and scale. It is made as
an ECO, so that the frozen RTL and scripts still rebuild release 1.0 and the
chip keeps the block's pins, outline and clock tree (runs/20). At tag v1.1:

- `eco/taps.patch` holds the RTL, model, specification, case and bench
  change, and `make` applies it to a copy in `build/eco/src`, where the
  generated files are made again and compared with the patch;
- `eco/taps.tcl` patches the routed 1.0 database: 38 tap register bits get a
  multiplexer that selects the new column while the class is 3, the 62 new
  cells go into free sites beside them, and only the nets whose pins changed
  are routed again;
- `signoff/vtx_eco_taps.toml` signs the ECO off with the same limits, a
  `[frozen]` table that starts at the 1.0 final database and the ECO's own
  goals.

| figure | release 1.0 | release 1.1 | target |
|---|---|---|---|
| cells added, removed, resized, moved | | 62, 0, 0, 0 | at most 430 added, none moved |
| nets routed again | | 137 | at most 1,000 |
| ports, pins, pin order, outline, clock tree, placement | | unchanged | unchanged |
| setup, func, slow / typical / fast | +0.1316 / +1.5134 / +2.2838 ns | +0.1315 / +1.5134 / +2.2838 ns | met |
| hold, func, slow / typical / fast | +0.2291 / +0.0886 / +0.0075 ns | +0.2291 / +0.0886 / +0.0075 ns | met |
| setup, shift, slow / typical / fast | +3.547 / +4.932 / +5.716 ns | +3.547 / +4.932 / +5.716 ns | met |
| hold, shift, slow / typical / fast | +0.2385 / +0.0885 / +0.0077 ns | +0.2385 / +0.0885 / +0.0077 ns | met |
| clock insertion, skew, levels | 2.166 ns, 0.404 ns, 11 | 2.166 ns, 0.404 ns, 11 | 2.7 ns, 0.6 ns, equal |
| power, workload | 37.76 mW | 37.79 mW | |
| patched bench, gate level | fails 8 of 8 runs | passes 8 of 8 runs | fails on 1.0 |

Both columns come from one `make signoff` at commit f34af4b in a clean
checkout, which rebuilt release 1.0 (its flow stages ran there from commit
0d2cd47, whose flow files are the same), made the ECO on that database and
signed both off (`runs/excerpts/release11_make_signoff.txt`):

- release 1.0, `signoff/vtx.toml`: SIGNOFF PASS, 30 groups passed, DRC with
  the kit's extra rules in 3,681 s, LVS 10 of 10, with every own script
  passing (four-state, scan shift, floorplan, clock, hold share,
  utilization, outline, port check, view timing);
- release 1.1, `signoff/vtx_eco_taps.toml`: SIGNOFF PASS, 31 groups passed,
  `frozen` 6 of 6 and the ECO's goals 6 of 6, DRC with the extra rules in
  3,594 s, LVS 10 of 10, with the ECO's own scripts passing (scan shift,
  clock, hold share, utilization, the patched bench on the 1.0 netlist, port
  check with the 1.0 pins, view timing).

Release 1.1 is commit 0716e41 (tag v1.1), which adds the ECO's sign-off
record to that of f34af4b. `signoff run signoff/vtx_eco_taps.toml --release`
there, on the ECO's database of that `make signoff`, gave SIGNOFF PASS with
32 groups passed, the record within its bounds and `frozen` 6 of 6
(`runs/excerpts/release11_signoff.txt`); as for release 1.0, the command
left the kit's extra DRC rules out, and the `make signoff` run ran them and
passed. The chip receives the views of `make eco-handoff` at that commit,
the same set as for release 1.0 built from the ECO's database.

![The ECO's 62 cells (green) among the kernel's cells, fill hidden, in a 251 x 118 um window](runs/eco_taps_cells.png)

Runs/20 says why shift setup reads +3.547 ns where runs/19 gave +5.237 ns.
The release 1.1 views are in `views/release_1.1/`, which stays as the
reference for the pins of later builds. They differ from 1.0's only in the
Liberty timing, by at most 0.65 ps.

## Earlier releases

Main builds only the current release. Earlier releases are rebuilt from
their commits in a checkout of their own, with `build/` empty:

    git checkout 7159229 && make signoff   # release 1.0, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/

    git checkout 0716e41 && make signoff   # release 1.0 again, then the ECO on it, both signed off
    make eco-handoff                       # the 1.1 views, in build/handoff-eco_taps/

    git checkout 99f9813 && make signoff   # release 1.2, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/

    git checkout 3834e76 && make signoff   # release 1.3, its sign-off and own scripts
    make handoff                           # its views, in build/handoff/

At 0716e41, `make eco-layout` alone gives the ECO's database,
`build/flow/eco_taps.odb`, once the 1.0 flow has run.

## Tools

Required: `signoff` (the sign-off command of this machine; only SIGNOFF PASS
is signed off), Yosys with read_slang, Verilator, Icarus Verilog 13,
OpenROAD-flow-scripts and OpenROAD, KLayout, Python 3, and the IHP SG13G2 PDK
under `$PDK_ROOT`.

## Test

    bash .ci/run

runs every target that `make ci-steps` prints: generated files, model tests,
the bench, mutants and coverage through `signoff`, the four-state simulation
and its bad input, the flow through placement with the early sign-off and the
floorplan check, the outline check, the port check of the committed views
against the 1.1 abstract with its bad inputs, and the pin table against the
abstract. `make signoff` builds the release to GDS and runs its whole
sign-off, the own scripts and the hand-off views. `make random-start` runs
the bench from random register contents and is left out of CI while it
fails (see State).

## Hand-off views

    make handoff

builds, from the final database of the ECO stage, the GDS, the abstract LEF,
Liberty at slow and fast (one corner a session), the netlists with and
without physical cells, SPEF at both corners and the boundary SDC of each
mode, in `build/handoff/`, and checks the ports and the views' timing against
the block. `make views` copies the LEF and the Liberty files into `views/`,
where sign-off's rebuilt check holds them equal to a new build. The LEF
gives each signal pin its antenna figure, and the port check holds its pins,
supply shapes and size equal to the release 1.1 abstract in
`views/release_1.1/`, to which the chip is routed.
`doc/integration.rst` gives pins, clocks, budgets and supplies.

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

*Left, the landscape layout of the head's closing build (run record 29): the
SRAM columns on the core edges, the bank logic in the channels between them,
and scan, peak list and merge in the middle band and spine. Right, the
portrait derivative of the same build: the SRAM column on the west edge with
each bank in its channel, the track gap between banks 1 and 2, and the rest
of the logic in the strip. Release 2.0's and 3.0's pictures are
`runs/release20_layout.png` and `runs/portrait_run9_layout.png`, and the
spare clusters `runs/release20_spares.png`.*

## The head: release 3.0's two RTL faults, the `scan_en` tree and the derivative's clock spread mended

The head mends two faults of release 3.0's RTL (run record 27), the
`scan_en` tree of the flow (run record 28) and the derivative's clock
spread (run record 29), and both layouts were built again from the new
netlist:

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
- The flow left `scan_en` a chain of up to 70 small buffers, which reached
  its last scan-enable pin after 28.141 ns against the bound of 28.0 ns.
  After global placement the flow now builds the tree again by location, at
  most 8 loads a buffer (5 levels), and its constraints bound the net at half
  of the 40 ns shift period for every later repair.
- The derivative's `clk` insertion spread read 0.602 ns against 0.60 ns:
  registers behind `u_merge`'s two-register clock gates arrived early, with
  leaves that drive a few fF. In each ECO round a leaf whose sinks all
  arrive more than 0.50 ns before the latest sink now takes a delay cell at
  the same depth where its load allows (9 leaves in the derivative, none in
  the landscape).

The closing build ran in a clean checkout at 8e47b03 with `build/` empty,
one `make signoff` from 04:12 to 10:34 that was not stopped and had no step
run by hand (run record 29). It built one synthesis and both layouts side
by side, ran every own script on both, both hand-offs, and gave **SIGNOFF
PASS** for `signoff/vtx.toml`, `signoff/vtx_160.toml` and
`signoff/vtx_portrait.toml` with `--record`: 30 groups each, bench 13 of 13,
coverage, mutants and gate-level runs, DRC with the kit's extra rules, LVS 10
of 10, slack 42 of 42, goals 10 of 10, and `rebuilt` on the views that its
hand-offs wrote (the landscape's equal to the committed ones, the
derivative's committed at 42a6817 and pulled into the checkout before its
sign-off read them). Every own script passed on both layouts, and `make
signoff` passed as a whole. The record is commit 41124f2. The landscape's
final database is run record 28's byte for byte (md5 8f8ea99c). The head
is closed but not released: no release run was made, and release 3.0 stays
the current release.

| target | limit | landscape, 140.28 MHz | landscape, 160.32 MHz | portrait, 140.28 MHz | judged by |
|---|---|---|---|---|---|
| setup, `func`, slow / typical / fast | met | +0.661 / +1.783 / +2.426 ns | +0.155 / +1.292 / +1.935 ns | +0.072 / +1.405 / +2.162 ns | `signoff` slack |
| setup, `shift`, slow / typical / fast | met | +4.361 / +5.472 / +6.104 ns | +3.470 / +4.581 / +5.213 ns | +3.179 / +4.714 / +5.599 ns | `signoff` slack |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | `signoff` slack |
| hold, both modes, slow / typical / fast | at least +0.020 ns | +0.200 / +0.110 / +0.050 ns | the same | +0.153 / +0.122 / +0.051 ns | `signoff` slack and goals |
| clock insertion, spread, skew | 2.7, 0.6, 0.6 ns | 2.281, 0.435, 0.551 ns | the same | 2.390, 0.527, 0.501 ns | `make clock-check`, `signoff` goals |
| `clk` depth, port-register window | equal, 0.5 ns | 12 levels, 0.262 ns | the same | 12 levels, 0.231 ns | `make clock-check` |
| power, workload | at most 32.0 / 36.6 mW | 31.51 mW | 35.98 mW | 29.92 mW | `signoff` power and goals |
| cell area, spares in | at most 760,000 um2 | 747,678 um2 | the same | 738,840 um2 | `make utilization` |
| standard cells other than spares and their tie cells | at most 38,500 | 38,099 | the same | 37,731 | `make utilization` |
| hold-buffer share | under 8% | 0.43% (186 buffers) | the same | 0.58% (253 delay cells, 9 of them the clock's early leaves) | `make hold-share` |
| spare reach | 180 um (landscape), 200 um (portrait) | 153.9 um, 91 clusters | the same | 135.8 um, 86 clusters | `make spare-check` |
| `scan_en` edge at every scan-enable pin, slow | within 28.0 ns | 3.512 ns | the same | 3.803 ns | `make scan-enable` |
| static IR drop | within 3% per rail | 0.05% | 0.06% | 0.08% | `signoff` ir |
| latency after an event's last track, worst of every bench run; event interval | at most 252 cycles each | 248; 252 cycles | 248; 252 cycles | 248; 252 cycles | `signoff` bench and goals |
| latency at every `PEAK_DEPTH` from 32 to 48 | at most 252 cycles | 248 at 32, 244 from 39 to 48 | the same RTL | the same RTL | `make latency-depths` (run record 27; the same at 4b59b0b) |
| routed wire length; global-route overflow | | 2,733,614 um; 0 | the same | 2,625,511 um; 0 | `signoff` figures, flow log |
| pins, supply shapes, size | landscape: release 1.1; portrait: its plan and committed abstract | equal | the same | equal | port checks in `make handoff` and `make portrait-handoff` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff` |

The two landscape columns are one database, built at 160.32 MHz. The
sign-off figures are from the closing build's three sign-offs, the rest from
the own scripts that its `make signoff` ran on the same build
(`runs/excerpts/head/`).

### Tests added after the closing build

Two one-line faults of the RTL, each of which changes the ports of `vtx`,
have a test of their own since commit 4b59b0b. No RTL changed, so the
closing build's layouts and figures above stand.

- `vtx_scan`, `shift_ahead = token0_config & token1_config | token2_config`:
  with a configuration token at the first or second token stage, the tokens
  behind it would be counted against the previous event's hill room, not at
  their full capacity. The latency case now ends with three events at the
  default register values: a long event whose 32 kept peaks fill its last
  eight rows, an event with exactly 32 kept peaks in rows 0 to 7 and a weak
  track in row 9, and an event with four kept peaks a row in rows 0 to 3,
  which starts while the list is full of the second one's peaks. With the
  fault the list takes 34 entries at `PEAK_DEPTH` = 32, and the latency run
  fails at both periods (the second event's count is 16, the model gives 15).
  `make latency-depths` gives the same figures as before at every depth.
- `vtx_regs`, `if (!(config_request_sync))`: the core would load the held
  register values in every enabled cycle without a request, so after
  `rst_n` under a low `hresetn` it would take stale values at its first
  status launch, where the interface (Resets) gives the reset values until
  the update lands after `hresetn`. The locked bench pulses `rst_n` under a
  low `hresetn` in none of its runs. The own bench `tests/core_reset/`
  (`make core-reset` and `core-reset-160`) sets every register away from its
  reset value, pulses
  `rst_n` under `hresetn` and checks the reset values' result twice while
  `hresetn` stays low and once after it rises, against the model's results
  in the generated case `tests/cases/core_reset.*`. With the fault it fails
  (count 1, the model gives 2).

Both faults are `[[fault]]` entries of the sign-off configuration
(`tests/faults/`), and `make faults` (`signoff run ... --only faults`)
passes at 4b59b0b: each planted fault fails the run or the own test that it
names (`runs/excerpts/head/faults.txt`). At 4b59b0b the bench passed 13 of
13 runs at both periods, coverage reached 100% of lines and 99.65% of
branches, and mutants 29 of 30 and 18 of 20 with the same three survivors
as before. The landscape flow was run again at 4b59b0b (no RTL, flow or
constraint change since 8e47b03) and gave run record 29's final database
byte for byte (md5 8f8ea99c), and `make handoff` wrote views equal to the
committed ones. On that build, at 381f3fc, `signoff run signoff/vtx.toml`
and `signoff run signoff/vtx_160.toml` (whole, without `--record`) gave
**SIGNOFF PASS**, 32 groups passed each (frozen and levels not
applicable), with faults 2 of 2 and gate-level runs 18 of 18 (`runs/excerpts/head/signoff_tests.txt`). The derivative's layout was
not built again, so `vtx_portrait`'s verdict above is the closing build's,
on the earlier tests, and `make signoff` as a whole was not run.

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
  release 2.0, H1 to H21 for release 3.0 and after) and the reference model with its unit tests and generated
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
- The testbench, the locked bench (9 runs; its status run ends with 122
  short core resets, and its edges run replays the specification's scan
  credit). At the head every run passes at both periods, and coverage,
  mutants and gate-level runs are in each sign-off (on the closing build: coverage 100% of lines and 99.65% of branches, mutants 29 of 30 in the main draw and 18 of 20 in control logic, gate-level runs on the synthesized and final netlists).
  `make random-start` passes every run from random register contents.
  The own bench `tests/core_reset/` checks `rst_n` under a low `hresetn`,
  and two planted one-line faults (`tests/faults/`, `make faults`) must
  each fail a bench run or that bench.
- Constraints for `func` and `shift`, reading the core period and the port
  budgets of each grade from the modes' variables.
- The flow to GDS at 160.32 MHz: scan flops swapped in before the grid and
  eight chains stitched by location, bank and request registers anchored
  across the spine, sign-off's RC corners from the clock tree on, the clock
  trunk on Metal4 and Metal5 with every `clk` sink at equal depth, pins
  placed from a table of the release 1.1 abstract, shared tie cells, 99
  clusters of spare cells for metal-only fixes, setup repair without its
  rebuffering move, and the ECO stage on the routed database (run records 9,
  13, 16 to 19, 21 to 23, 25), and the `scan_en` tree built again by
  location after global placement and bounded by the flow's constraints
  (run record 28), and in the ECO a delay cell for each early clock leaf
  (run record 29).
- The portrait derivative's flow variant from the same netlist
  (`flow/portrait/`, run record 26): the SRAM column on the west edge, each
  bank's registers and gates in its channel's east 400 um, the kernel, input
  unit and requests at the track gap's mouth, the register file's stall flags
  by the result port, scan pins under their chains, the ECO's clock copy
  beside its driver, 87 spare clusters, and the procedures that both layouts
  share.
- The own scripts that `make signoff` runs beside the sign-off command
  (four-state, random start and core reset at both periods, scan shift,
  floorplan, clock, hold share, utilization, outline, spare check, scan
  enable, port check and view timing), on both layouts where they read a
  layout. Four-state, random start and core reset simulate the RTL, which
  both layouts share.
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

- The head has no release run (`signoff run ... --release`).
- The pool's hill room falls two edges after a token's hill stage, as the
  specification gives it, but no bench run tells that lag from a one-edge
  one: a replay with either makes the same issue decisions in the edges and
  latency runs.
- In the sign-off's draw (29 of 30 main, 18 of 20 control), main mutant 3
  (`u_kernel.k3_increment[68]`, bit 8 of the increment for bin b+3, stuck at
  0) survives. It cannot change a port: the largest tap for bin b+3 is 34
  (class 3, offset 3), so that increment is at most (34 x 63 + 8) >> 4 = 134
  and bit 8 is never 1. The two `first_row` mutants of run record 27 are
  caught only by the edges run's pair whose short event's first row waits
  exactly one cycle for room. That wait follows from the credit rules, so a
  later change to them can take it away without any run failing.
- `make latency-depths` builds the bench 17 times and takes about 19
  minutes (1,134 s at 4b59b0b), so CI leaves it out.
- `make signoff` as a whole has not been run with the tests of 4b59b0b: the
  landscape's two sign-offs passed again on a rebuilt landscape, but the
  derivative's layout and sign-off and the own scripts that read a layout
  were not run again.
- The scan fault of 4b59b0b is caught only where it overfills the list, in
  the three events at the end of the latency case: `make latency-depths`
  with its patch fails at `PEAK_DEPTH` 32 (the block's) and 33 and passes
  at 34, 36, 40 and 48 (`runs/excerpts/head/latency_depths_scan_fault.txt`).
  In simulation trials that were not kept, pairs in which it let rows issue
  early without overfilling the list gave every result at the same edge,
  since the list's reads, one a cycle, set when a result leaves; and the
  edges run, whose replay holds result edges, plays the case's events one
  at a time. A change to the pool that moves issue edges without
  overfilling the list would show only in the replay's directed pairs.
- `tests/core_reset/` plays one sequence: one `rst_n` pulse well inside a
  low `hresetn`, with every register away from its reset value. A pulse at
  the edges of `hresetn` is not covered.

Open in release 3.0 and at the head (none of these fails a check of the
specification or of the grade):

- Design review F16: with sign-off's case analysis, sign-off times no
  change of `scan_en` or `test_mode`. Both are static in every mode that
  sign-off times. `make scan-enable` times the `scan_en` edge against 70% of
  the shift period on each routed database, and at the head the flow bounds
  it at half of the period; `test_mode` is static for a whole test session.
- Design review H14: in the derivative, the track inputs other than
  `trk_valid` run up to 832 um to their first cell at the track gap's east
  end, so their pin loads were up to 0.2125 pF (landscape 0.0193 pF) and
  `trk_valid`'s setup time 1.132 ns at slow in release 3.0. Sign-off passes with the
  specification's driving cell, and the integration notes give the figures.
  A trial with the port buffers fixed beside their pins
  (`runs/trials/port_buffers.sh`, which runs at 0299ad9, run record 26) brought the loads to
  0.0118 pF and the sign-off setup margin to +0.163 ns; it is not released.
- Design review H5 (no clock taps into the derivative's channels), H8 (the
  second chip's TopMetal2 plan is assumed for the derivative's IR drop), H9
  (release 3.0's `scan_en` tree is a chain of small buffers; mended at the
  head), H12 (the floorplan check does not hold the result port's
  place or the gap free of cells), H15 (128 nets cross the column without a
  pin in the strip), H18 (the trunk's last buffer is not fixed at its
  planned place) and H19 (peak list and merge spread over the strip).
- The landscape's scan pins are release 1.1's, and 5 of its 7 pairs are
  under their chains. The item is held in the derivative only.
- `views/portrait/` holds the derivative's abstract and Liberty views, as
  `views/` does the landscape's. Its GDS, netlists, SPEF and boundary SDC
  files are built by `make portrait-handoff` and not committed.
- CI (`.ci/run`, empty HOME) passed 31 of 31 steps at 4b59b0b in 41 min
  47 s, on a machine busy with a landscape flow and `make latency-depths`;
  it passed 28 of 28 at 0299ad9 in 21 min 4 s on a quiet one, before
  `core-reset`, `core-reset-160` and `faults` (about 2 minutes) were added.
  Both are over its aim of 20 minutes.
- The 160.32 MHz grade's least setup margin is +0.058 ns at slow in
  release 3.0 (+0.155 ns at the head), and the SRAM read's +0.093 ns
  (release 2.0's layout; not read at the head). The memory sets that grade's ceiling, so no faster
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
  preamble, `scripts/latency_depths.sh` repeats the kit-model check (7
  lines), clock-gate model and Verilator build (22 lines) of
  `scripts/random_start.sh`, `scripts/icarus_rtl.sh` (shared by the
  four-state and core-reset scripts) checks the Icarus tools as
  `scripts/scan_shift.sh` does (12 lines), the core-reset bench declares the
  block's ports as the locked bench and the four-state bench do,
  `scripts/check_spares.tcl` repeats the database preamble of
  `scripts/check_hold_share.tcl` (13 lines), the spare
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
`signoff`, the four-state simulation at both periods and its bad input, the
own bench of `rst_n` under `hresetn` at both periods, the planted faults
(`make faults`, through `signoff`), the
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

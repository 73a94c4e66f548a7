# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip. Tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 at 140.28 MHz (7.128 ns) with eight two-port SRAMs,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

The block is signed off. `make signoff` on the closing build gave SIGNOFF
PASS at commit 0c78108, and release 1.0 is commit 7159229 (see below). The
specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their fixes are in
`doc/design_review.rst`. Run records are in `runs/`.

RTL freeze: the RTL is frozen at commit 2006306, its last change, with the
outline: core 1759.20 x 1353.24 um (10.08, 10.08 to 1769.28, 1363.32), die
1779.36 x 1373.40 um, die area 2,443,773 um2, at a starting utilization of
53% and 1.3:1 (`flow/outline.mk`, held by `make outline-check`). An RTL
change after the freeze needs a reason from a report, a review or a failing
test, named in its commit and in `runs/`.

![Final routed layout of the closing build (flow of commit 480c127): bank logic in the channels across the spine, kernel and scan at the spine, Metal5 channel traffic in pink](runs/closing_layout.png)

## Closing run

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

## State

Closed:
- specification, interface, design review table, reference model with its
  unit tests and generated cases;
- RTL of every unit and the integrated top; RTL freeze with the outline;
- testbench: 12 of 12 runs, and mutants and coverage pass their bars;
- four-state simulation (`make four-state`) and scan shift simulation
  (`make scan-shift`), each seen to fail on a bad input;
- constraints for `func` and `shift`, with the cells' fanout limit;
- flow to GDS: scan swapped before the grid and eight chains stitched by
  location, bank and request registers anchored across the spine
  (runs/09), sign-off's RC corners from the clock tree on (runs/16), the
  clock trunk on Metal4 and Metal5 with every `clk` sink at 11 levels
  (runs/17), and the ECO stage on the routed database (runs/13, 18, 19);
- the closing build and its `make signoff` (runs/19): SIGNOFF PASS, with
  every own script passing, equal clock depth included; the pending list is
  empty;
- hand-off views, port check and integration notes (runs/14,
  `doc/integration.rst`), rebuilt from the closing build;
- release 1.0: `signoff run signoff/vtx.toml --release` at commit 7159229,
  SIGNOFF PASS.

Open (none of these fails a check of the specification):
- shared tie cells lowered global-route overflow from 39 to 27 but were not
  routed, and are not in the flow (runs/16);
- density is not checked by the sign-off command's DRC, and the SRAMs are
  checked as black boxes in DRC and LVS;
- hold at fast is met by 7.5 ps only, on an SRAM address pin and a scan
  input of banks 2 and 3, where the ECO's 50 ps hold margin did not survive
  the reroute (runs/19);
- mutants: control mutants 91 (`is_peak`) and 100 (hill-stage clock-gate
  enable) survive and are listed; both are equivalent at the ports, with the
  arguments in runs/12;
- the two hand-off Tcl scripts share an 11-line load preamble.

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

## Tools

Required: `signoff` (the sign-off command of this machine; only SIGNOFF PASS
is signed off), Yosys with read_slang, Verilator, Icarus Verilog 13,
OpenROAD-flow-scripts and OpenROAD, KLayout, Python 3, and the IHP SG13G2 PDK
under `$PDK_ROOT`.

## Test

    bash .ci/run

runs every target that `make ci-steps` prints: generated files, model tests,
the bench, mutants and coverage through `signoff`, the four-state simulation
and its bad input, and the flow through placement with the early sign-off and
the floorplan check. `make signoff` builds to GDS and runs the whole sign-off
and the own scripts.

## Hand-off views

    make handoff

builds, from the final database of the ECO stage, the GDS, the abstract LEF,
Liberty at slow and fast (one corner a session), the netlists with and
without physical cells, SPEF at both corners and the boundary SDC of each
mode, in `build/handoff/`, and checks the ports and the views' timing against
the block. `make views` copies the LEF and the Liberty files into `views/`,
where sign-off's rebuilt check holds them equal to a new build.
`doc/integration.rst` gives pins, clocks, budgets and supplies.

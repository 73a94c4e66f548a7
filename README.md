# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip. Tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 at 140.28 MHz (7.128 ns) with eight two-port SRAMs,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

The design is not signed off. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`, and the review findings
with their fixes are in `doc/design_review.rst`. Run records are in `runs/`.

![Placed design, commit 0782508: SRAM rows of banks 3 and 2 at the top, 1 and 0 at the bottom, scan, peak list and merge in the middle band and the spine](runs/place_placement.png)

## Targets and results

Figures come from the run named in each row. Flow figures are at the slow
corner.

| target | specification | measured | source |
|---|---|---|---|
| latency, workload | at most 252 cycles | 111 | bench run `workload`, commit 9eef29d |
| latency, worst directed pair | at most 252 cycles | 158 | bench run `latency`, commit 9eef29d |
| event interval | at most 252 cycles | 252 | bench run `workload`, commit 9eef29d |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `make mutants`, commit 9eef29d |
| coverage | 90% lines and branches | 100% lines, 99.56% branches | `make coverage`, commit 9eef29d |
| cells | about 31,000 placed | 39,039 placed at `PEAK_DEPTH` 32 (8,262 of them tie cells) | `make flow-place`, commit 2006306 |
| placed setup, `clk` | WNS no worse than -0.36 ns | -0.137 ns | `make flow-place`, commit 2006306 |
| setup after the clock tree | met | +0.03 ns (0.05 ns margin kept) | `make flow-cts`, commit 0782508 |
| starting utilization, aspect | 53%, 1.3:1 | 53.07%, 1.304 | `make floorplan-check`, commit 0782508 |
| clock insertion delay | at most 2.7 ns | 2.379 ns | `make clock-check`, commit 0782508 |
| clock skew | at most 0.6 ns | 0.425 ns (0.612 ns late less early, derates in) | `make clock-check`, commit 0782508 |
| port-register window | within 500 ps of the mean | 60 ps | `make clock-check`, commit 0782508 |
| equal clock depth to every sink | equal | 8 to 13 levels, missed | `make clock-check`, commit 0782508 |
| global route overflow | none | 185 | `make flow-grt`, commit 0782508 |
| setup at global route | met | -4.53 ns, TNS -115 ns (no repair there); -2.76 ns, TNS -16.7 ns with repair | flow's global-route report, commit fc1286d, and a copy with repair at global route |
| hold at global route | met | -1.44 ns | same |
| detailed route | no violation | 2 Metal5 shorts of one net left | `make flow-final`, commit fc1286d |
| setup, signed-off layout | met in both modes | -3.238 ns at slow, 204 endpoints | `signoff run`, commit 697e18c (runs/08) |
| hold | met at every corner | -1.386 ns slow, -0.907 typical, -0.610 fast | same |
| slew, capacitance, fanout | within limits | 221, 46 and 13 pins over at slow | same |
| LVS | clean | one short (the same net) | same |
| gate-level simulation, equivalence, crossings, grid, IR drop, antennas, power | pass | pass | same |
| scan shift through every chain | pass | pass, 871 to 872 flops on clk, 138 on hclk | `make scan-shift`, commit 697e18c |
| hold-buffer share | under 8% | 0.43% | `make hold-share`, commit 697e18c |

The cell count stays above 31,000 at the lowest accepted `PEAK_DEPTH`
because every flop of the library has a reset pin, so each register without
a reset gets its own tie cell, and placement repair adds about 4,000
buffers. Cells by unit at synthesis (`scripts/cells_by_unit.py` on a
hierarchical synthesis): scan 11,261, peak list 6,883 at depth 40, merge
3,857, banks 3,860 for four, kernel 2,905, registers 742, output 473,
input 210.

## State

Closed:
- specification, interface, design review table, reference model with its
  unit tests and generated cases;
- RTL of every unit and the integrated top;
- testbench: `signoff run --only lock,design,bench` passes 12 of 12 items, and
  mutants and coverage pass their bars;
- four-state simulation (`make four-state`) and scan shift simulation
  (`scripts/scan_shift.sh`), each seen to fail on a bad input;
- constraints for `func` and `shift`, which pass the early sign-off of the
  placed design (`make early`);
- flow through placement and the clock tree on the designed floorplan, with
  scan swapped before the grid and eight chains stitched by location; the own
  floorplan check passes 34 of 34 items.

Open:
- global route leaves 185 overflow for the detailed router. Bank logic that
  the placer puts in the middle band below an SRAM row reaches its SRAM pins
  only around the row through the spine, so with global-route parasitics the
  slow corner misses setup by up to 4.5 ns and hold by up to 1.4 ns (SRAM
  address pins behind weak buffers, and a gated clock net with 1.7 ns of
  slew). Fencing the banks into their channels is the next step; the first
  attempt diverged in global placement;
- the first whole sign-off run (runs/08) fails slack, electrical, clocks,
  routing, LVS and structure; every failing item stands in `signoff/pending`
  with its figure. Its DRC had not finished when this was written;
- clock sinks sit at 8 to 13 gate and buffer levels, not at one depth; the
  placed trunk from the southwest pin is not built, and the stock tree
  builder runs from the pin;
- bank fences (`flow/fences.tcl`) diverged in global placement and are not
  used;
- incremental repair after global route is skipped, because its incremental
  global route did not end in 20 minutes;
- four mutants survive, each listed with its reason in `runs/` and the
  testbench: two scan `first_row` mutants that only add a cycle of latency,
  an output `is_peak` mutant that is equivalent at the ports, and a hill-stage
  clock-gate enable stuck on.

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

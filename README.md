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

RTL freeze: the RTL is frozen at commit 2006306, its last change, with the
outline: core 1759.20 x 1353.24 um (10.08, 10.08 to 1769.28, 1363.32), die
1779.36 x 1373.40 um, die area 2,443,773 um2, at a starting utilization of
53% and 1.3:1 (`flow/outline.mk`, held by `make outline-check`). An RTL
change after the freeze needs a reason from a report, a review or a failing
test, named in its commit and in `runs/`.

![Final routed layout of the first closing build (flow of commit 4dc2680): bank logic in the channels across the spine, kernel and scan at the spine, Metal5 channel traffic in pink](runs/closing_layout.png)

## Closing run

The first closing build ran from a clean checkout at commit 93ab813, and its
ECO stage again at commit 4dc2680 (runs/18). `make signoff` then ran in that
checkout at commit 21c4606, which adds only the views built from it.

| target | specification | measured | source |
|---|---|---|---|
| setup | met in both modes | +0.413 ns at slow, TNS 0 | flow report and `signoff` slack, 42 of 42 items |
| hold | met at every corner | +0.050 ns at fast, TNS 0 | same |
| slew, capacitance, fanout | within Liberty and the constraints | met | `signoff` electrical, 19 of 19 |
| clock-pin slew | at most 150 ps at typical | 365 ps on one pin (`u_output.res_valid`), missed | `signoff` clocks |
| clock insertion delay | at most 2.7 ns | 2.531 ns | `make clock-check`, extracted at sign-off's RC |
| clock skew, spread of insertion | at most 0.6 ns | 0.517 ns | same |
| clock skew, register pairs with CRPR | at most 0.6 ns | 0.548 ns | same |
| equal clock depth | equal | 7 to 13 levels, missed | same |
| port-register window | within 500 ps of the mean | 215 ps | same |
| hold-buffer share | under 8% | 0.94% (451 cells) | `make hold-share` |
| cells, utilization | about 31,000 placed; 53% starting | 43,105 standard cells; 53.08% starting, 65.31% final | `make utilization` |
| scan shift, four-state, floorplan, outline | pass | pass | own scripts |
| global route, detailed route | no overflow, no violation | 39 overflows after the first pass, 0 violations | flow logs |
| LVS, routing, antennas, IR drop, grid, equivalence, gate-level simulation, crossings, bench, coverage, mutants | pass | pass | `signoff`, same run |
| DRC | clean | pass, 3 of 3 items in 7,775 s (SRAMs as black boxes) | same |

The verdict of that run is SIGNOFF FAIL, on the clocks group alone (29 groups
passed; `runs/excerpts/closing_signoff.txt`).

The ECO stage now buffers such a clock pin beside its register (commit
63a1582). A second build ran that ECO stage on the same routed database, and
its views are committed at 433edb8. There, setup is +0.288 ns at slow and
hold +0.049 ns at fast, clock insertion 2.532 ns, spread 0.517 ns and skew
0.532 ns, levels 8 to 13, hold-buffer share 0.94%, 43,106 standard cells.
`signoff run --only` every group but DRC, with `--record`, gave SIGNOFF
PARTIAL with 29 groups passed, clocks 16 of 16
(`runs/excerpts/closing2_signoff.txt`). DRC and a whole `make signoff` have
not run on it (runs/18).

The flow at the head of the repository also builds the clock trunk of
runs/17, which has not been through a closing run.

## Targets and results (whole sign-off of runs/11)

Figures come from the run named in each row. Flow figures are at the slow
corner. "Sign-off" is `signoff run signoff/vtx.toml` at commit 6bc34b2 on
the routed database of the flow of commit df5cce3 (bank anchors, record 09);
the block is flat, so its own timing is the flat timing.

| target | specification | measured | source |
|---|---|---|---|
| latency, workload | at most 252 cycles | 111 | bench run `workload`, commit 9eef29d |
| latency, worst directed pair | at most 252 cycles | 158 | bench run `latency`, commit 9eef29d |
| event interval | at most 252 cycles | 252 | bench run `workload`, commit 9eef29d |
| bench | every run passes | 12 of 12 | sign-off, commit 6bc34b2 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors listed) | sign-off, commit 6bc34b2 |
| coverage | 90% lines and branches | 100% lines, 99.56% branches | `make coverage`, commit 9eef29d; pass in sign-off, commit 6bc34b2 |
| cells | about 31,000 placed | 42,067 standard cells after routing (about 8,000 of them tie cells) | `make utilization`, commit df5cce3 flow |
| starting utilization, aspect | 53%, 1.3:1 | 53.08%, 1.304 | `make utilization`, `make floorplan-check`, commit df5cce3 flow |
| clock insertion delay | at most 2.7 ns | 2.528 ns | `make clock-check` on the tree of the commit df5cce3 flow |
| clock skew | at most 0.6 ns | 0.510 ns (0.702 ns late less early, derates in) | same |
| port-register window | within 500 ps of the mean | 183 ps | same |
| equal clock depth to every sink | equal | 8 to 15 levels, missed | same |
| global route overflow | none | 0 | flow of commit df5cce3 (runs/09) |
| detailed route | no violation | 0 | same |
| setup, sign-off | met in both modes | -1.185 ns at slow, 160 of 12,972 endpoints, TNS -102.4 ns | sign-off, commit 6bc34b2 |
| hold | met at every corner | met | same |
| slew, capacitance, fanout | within limits | 51 slew and 9 capacitance pins over at slow, fanout met | same |
| clock slew | within limits | met | same |
| routing | clean | pass | same |
| gate-level simulation, equivalence, crossings, grid, IR drop, antennas, power, macros, placement | pass | pass | same |
| LVS | clean | pass (SRAMs as black boxes) | same |
| DRC | clean | pass, 3 of 3 items in 6,998 s (SRAMs as black boxes, density not checked by the command) | same |
| scan shift through every chain | pass | pass, 8 chains, 936 bits each | `make scan-shift`, commit df5cce3 flow |
| four-state simulation (own script) | pass | pass, 922 values checked, 0 errors | `make four-state`, same |
| hold-buffer share | under 8% | 0.95% (441 cells, 7,230 um2) | `make hold-share`, same |

The cell count stays above 31,000 at the lowest accepted `PEAK_DEPTH`
because every flop of the library has a reset pin, so each register without
a reset gets its own tie cell, and repair adds about 4,000 buffers. Cells by
unit at synthesis (`scripts/cells_by_unit.py` on a hierarchical synthesis):
scan 11,261, peak list 6,883 at depth 40, merge 3,857, banks 3,860 for four,
kernel 2,905, registers 742, output 473, input 210.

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
  location; bank, request and row-compare registers anchored so that nets
  between the channels and the middle band run through the spine
  (`flow/anchor.tcl`, runs/09); a buffer level under clock roots with more
  than eight loads; repair at global route; no global-route overflow and no
  detailed-route violation;
- a whole sign-off run on the routed GDS, both modes and all three corners
  (runs/11), verdict SIGNOFF FAIL: lock, design, size, bench, coverage,
  mutants, gatesim, equiv, rtl, crossings, placement, macros, grid, antenna,
  power, ir, corners, parasitics, sdc, constrained, exceptions, drc and goals
  pass; routing, LVS and clock slew pass every item but their then stale
  pending rows (since removed); hold is met at every corner.

Closed since the whole run of runs/11:
- the flow times from the clock tree on with sign-off's RC corners, and its
  per-corner final report equals sign-off's slack (runs/16);
- transition limits of 1.0 ns on data and 0.5 ns on clocks in both modes;
- the ECO stage is in the chain (runs/13) and, after the fixes of runs/18,
  met setup, hold, slew, capacitance and fanout on the closing build;
- a closing build from a clean checkout, with a whole `make signoff`
  (runs/18); setup, hold, electrical, DRC, LVS, clock insertion and both
  skew figures are met there. `runs/signoff.csv` holds the second build's
  recorded figures;
- the bench holds every result of the edges run to its exact edge, and the
  two scan `first_row` mutants are caught (runs/12);
- hand-off views, port check and integration notes (runs/14,
  `doc/integration.rst`), rebuilt from the closing build.

Open (own-script misses stand in `signoff/pending` under keys of their own):
- no whole `make signoff` has passed: the first closing run failed on one
  clock pin's slew (365 ps at typical against 150 ps), and the second
  build, which fixes it, has had every group but DRC (runs/18). So the block
  is not signed off and release 1.0 is not made;
- equal clock depth: sinks at 8 to 13 levels on the closing builds. The
  trunk of runs/17, now in the flow, routed in a trial build (4 threads,
  commit 9901363): insertion 2.220 ns, spread 0.450 ns, skew 0.446 ns, 6,047
  sinks at 11 levels and 68 at 12 behind the ECO's clock-slew buffers, setup
  +0.114 ns, hold +0.050 ns. It has not been through sign-off;
- shared tie cells lowered global-route overflow from 39 to 27 but were not
  routed, and are not in the flow (runs/16);
- density is not checked by the sign-off command's DRC, and the SRAMs are
  checked as black boxes in DRC and LVS;
- mutants: the group passes at 29 of 30; mutants 3 (equivalent, whose proof
  left an empty log in this draw), 91 (`is_peak`, equivalent at the ports,
  argument in runs/12) and 100 (hill-stage clock-gate enable) are listed as
  survivors;
- the two hand-off Tcl scripts share an 11-line load preamble, and the two
  clock analysis scripts share a 7-line one with `scripts/check_clock.tcl`.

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

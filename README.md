# Emerson-VTX

Emerson-VTX is the pileup vertex estimator of a Level-1 track-trigger
correlator chip: tracks fill a 1,024-bin z density through Gaussian kernels,
the density's peaks are found, merged and split, and the vertex count with
the leading vertex leaves on a 36-bit valid/ready port. It is a flat hard
macro in IHP SG13G2 at 140.28 MHz (7.128 ns) with eight two-port SRAMs,
built with OpenROAD-flow-scripts and the project's own Tcl hooks.

The design is not signed off. No layout exists yet, so there is no picture.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| latency, workload | at most 252 cycles | 111 | bench run `workload`, commit c3d176c |
| latency, worst directed pair | at most 252 cycles | 158 | bench run `latency`, commit c3d176c |
| event interval | at most 252 cycles | 252 | bench run `workload`, commit c3d176c |
| cells | about 31,000 placed | 23,521 at trial synthesis (PEAK_DEPTH 40, Yosys `synth`, not the flow) | commit c3d176c |
| setup, skew, insertion, hold share, IR drop, DRC, LVS | see the specification | not run | no layout yet |

## State

Closed: the specification, interface and design review (`doc/`), the
reference model with its unit tests and generated cases, the RTL of every
unit and the integrated top, and the testbench, of which 10 of 12 items pass
on the integrated top.

Open:
- bench runs `stalls` and `resets` fail one check: `trk_ready` stays high in
  the cycle after a stall in which a track transferred into an empty skid
  buffer. The specification now allows that (the buffer is not full) and the
  check is to be brought to it.
- the flow (`flow/`, `constraints/`) is drafted and was run only on a
  stand-in netlist; no placed result of the real design exists yet.
- the two flops of `vtx_reset_sync` are clocked by `clk` directly, not
  through an always-enabled clock gate as every other core register is.
- mutants, coverage, the four-state simulation and everything after placement.

## Tools

Required: `signoff` (the sign-off command of this machine; only SIGNOFF PASS
is signed off), Yosys with read_slang, Verilator, Icarus Verilog,
OpenROAD-flow-scripts and OpenROAD, Python 3, and the IHP SG13G2 PDK under
`$PDK_ROOT`.

## Test

    bash .ci/run

runs `make check-generated test-model function`.

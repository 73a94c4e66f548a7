# Cycle equivalence with release 1.5

Release 2.0 retimes inside units while every port keeps release 1.5's behaviour cycle for cycle.
`make equiv` holds each unit listed in `units.toml`, as it stands in `rtl/`, to its release 1.5 RTL.
It builds a miter of the two and proves it with sby. `make equiv-bad` shows the check failing.

| target | what it does |
|---|---|
| `make equiv` | first fails (`EQUIV FAIL coverage`) if a file of `rtl/` differs from the reference commit, or is new, and no checked unit elaborates it; then proves every listed unit. Prints one line per unit, `EQUIV PASS unit NAME (...)` or `EQUIV FAIL unit NAME (...)`, then `equiv: N passed, M failed`. Fails unless every unit is proved. |
| `make equiv-bad` | three copies of `rtl/` with a fault: vtx_bank's A2 valid register turned into a wire (must fail with a counterexample trace), an SRAM of vtx_bank clocked from `scan_en` (must be refused as a unit of two clocks), and a change to `vtx.sv` (must fail the coverage check). |
| `make equiv-capture-gate` | vtx_bank with the stall taken out of its capture gates, which must fail with a counterexample. |
| `make equiv-ref` | writes the snapshot in `ref/` again, after a unit has been added. `make check-generated` checks it. |
| `python3 tests/equiv/equiv.py NAME --rtl DIR ...` | runs one unit, optionally against a copy of the RTL. `--engine`, `--depth`, `--strengthen on/off`, `--fallback`, `--gate-model` and `--timeout` override `units.toml`. Use `--help` for the full list. |

Each run leaves its files in `build/equiv/NAME/`:
- `elaborate.ys` and `yosys.log`
- `miter_raw.json`, the miter as Yosys wrote it
- `miter.json`, the miter after the models and checks were applied
- `facts.json`, with state bits, pairings and unpaired registers
- `equiv.sby`
- `sby/`, with `logfile.txt` and any trace (`engine_0/trace.vcd`)

## Files

| file | role |
|---|---|
| `units.toml` | the reference commit (`e573420`, the fold of release 1.5) and the units with their settings. Each setting is documented in the file. |
| `gen_ref.py` | writes `ref/NAME_ref.sv` from `git show e573420:rtl/NAME.sv` for every file a listed unit needs, following module instances and package imports. Every module and package defined in `rtl/` at that commit is renamed `NAME_ref`, e.g. `vtx_bank_ref`, `vtx_clock_gate_ref`, `vtx_sram_ref` and `vtx_taps_pkg_ref`. Kit cells and macros keep their names. |
| `ref/` | the generated snapshot. It is committed, so the check reads without git history. The first line of each file names the generator and the commit. |
| `models/` | black-box declarations of the kit clock gate `sg13g2_slgcp_1` and the SRAM macro `RM_IHPSG13_2P_256x32_c2_bm_bist`. Both sides use them. Their behaviour is applied by `miter_model.py`. |
| `miter_model.py` | the formal models and the checks, applied to the miter's JSON (see below). |
| `equiv.py` | the driver: Yosys elaboration, models, sby runs, result lines. |

## The miter

Yosys reads the models, `ref/` and `rtl/` with `read_slang --top NAME_ref --top NAME`. Unit parameters are set with `-G`, as `vtx.sv` sets them (`PEAK_DEPTH=32`). The flow then runs `proc`, `memory -nomap`, `memory_map` and `miter -equiv -flatten -make_outputs`, followed by `check -assert`. The release 1.5 side is `gold.*` and the current side is `gate.*`.

- **Inputs.** Every input of the unit is one input of the miter, shared by both sides. This includes `clk`, `rst_n`, `scan_en` and `stall`.
- **Outputs.** Every output is compared in every cycle by one assertion, `equiv_output.PORT`. The reset cycle is included, which is stronger than comparing only after reset.
- **Reset.** `rst_n` (and `hresetn` where a unit has it) is assumed low in the first cycle and is free after that. Asynchronous resets go through sby's `async2sync`, its default on one clock.
- **Starting state.** Registers with no reset start free. A current register starts equal to the release 1.5 register of the same name, or of the name given in the unit's `state_map`. Each bit is paired at most once. A register that has a reset on only one side is not paired. This is sound: for every starting state of the current unit, the release 1.5 unit is checked from a matching starting state.
  - A retimed register that has no reset, no counterpart and reaches a port before being loaded can give a false failure. It cannot give a false pass. `facts.json` lists unpaired registers, and the result line counts them. Add the register to `state_map` if it really matches one in release 1.5.

### Clock gate model (`sg13g2_slgcp_1`)

The cell computes GCLK = CLK & L, where L latches GATE | SCE and is open while CLK is low. The value that reaches a rising edge is therefore GATE | SCE just before that edge. On one global clock this is exactly a clock enable.

`miter_model.py` clocks every register behind a gate from the gate's CLK and gives it the enable GATE | SCE. For gates in series, the enables are AND-ed. The run fails, rather than guessing, if any of these holds:
- a gated clock reaches anything other than a register, a macro clock pin or another gate
- registers use more than one clock
- a falling edge is used
- a latch is present
- a register behind a gate has a synchronous reset

This was chosen because it proves faster. The other sound option is the latch itself under `multiclock on` (`--gate-model latch`, kept for comparison). That option doubles the steps and adds a past-value register for each register and clock. Measured on vtx_bank with PDR alone: 4.2 s with the enable model against 23.1 s with the latch model. Both fail the same faulty copies.

### SRAM abstraction (`RM_IHPSG13_2P_256x32_c2_bm_bist`)

Each macro on the release 1.5 side is paired with the current macro of the same path (`macro_map` covers a macro that moved). The black box is replaced as follows.

For each port P (A and B):
- `P_DOUT` is a register. It loads at a clock edge where P's clock is on and `P_MEN` and `P_REN` are high, and holds otherwise. This is what the macro does between reads.
- The value it loads is free: one fresh value per cycle and port, shared by the two macros of a pair.
- Its value before the first read is free, but equal on both sides.

Every input pin of the two macros is compared in every cycle, like a port (`equiv_macro_pin.PATH.PIN`): address, data in, enables, byte masks, DLY and the BIST pins. A clock pin is compared as "the clock edge reaches the macro and MEN is high".

What the abstraction assumes:
1. Two macros whose pins are equal in every cycle return equal data. Because the read data is otherwise left free, the memory contents and the write port are not modelled at all. This over-approximates the macro, which is sound for equivalence.
2. The macro does nothing at an edge where MEN is low. A change to the SRAM clock gate's enable that only adds or removes edges while MEN is low passes.
3. Data out changes only at a read edge, and changes to a value that is the same on both sides. Timing inside the cycle, such as DLY, is not modelled. A write and a read to the same word at the same edge (which the macro leaves undefined) gets a free value shared by both sides. The RTL avoids that case.
4. Since pins are compared every cycle, a retiming that moves an SRAM access by a cycle, or changes the address or data-in pins while the macro is idle, fails. This applies even to pins the macro ignores while MEN is low.

### How the proof closes

1. **Strengthened k-induction.** The default engine is `smtbmc yices`, induction length 1.
   - Every register of the current unit that has a release 1.5 register of the same name is asserted equal to it (`equiv_corr.NAME`), and the miter is speculatively reduced on those pairings. The current side's logic reads each paired register from the release 1.5 side.
   - The pairings are assertions, so they are proved together with the outputs. Once they hold in every reachable state of the reduced miter, the reduced current side computes what the real one does, so the proof is sound. Only the design's cells are rewired, never the checks.
   - A pairing that fails, in a counterexample or in the induction step, is dropped, and the proof is run again.
   - On the snapshot every pairing holds and each unit closes in seconds. On the retimed RTL of release 2.0, vtx_bank and vtx_scan leave the induction open and PDR closes them (below).
2. **PDR fallback.** If the induction does not close (for example, a retimed register whose relation to release 1.5 is not a plain equality), `abc pdr` takes the miter with the pairings that are left. It is complete: it proves the miter, or it gives a counterexample that is real. A counterexample whose first failing assertion is a pairing only drops that pairing.
3. **Verdict.** Only sby's PASS passes. FAIL, UNKNOWN, TIMEOUT (the unit's `timeout`, 600 s by default, for all runs together) and ERROR fail the unit.
   - A unit run in `mode = "bmc"` reports "bounded to N cycles". None of today's units needs that.

## Adding a unit

1. Add `[unit.NAME]` to `units.toml`, with `parameters` if `vtx.sv` overrides any.
2. Run `make equiv-ref`.
3. Commit `units.toml` and `ref/`.

A unit that instantiates another macro or kit cell needs its model in `models/` and in `MACROS` in `miter_model.py`.

## Results (15-core machine, 2026-12-25)

On the release 2.0 RTL (`make equiv`, commit of run record 25): vtx_bank proved by PDR in about 9 s after the induction stayed open (28 of 30 pairings kept, `a4_sum` and `a5_sum` dropped), vtx_scan by PDR in 127 to 135 s (106 of 110 kept), vtx_merge by induction in 1.0 s, and the other units as below.

The table below was measured with `rtl/` equal to the snapshot.

"State bits" counts each side's registers as elaborated. For vtx_bank this includes 128 bits of SRAM-model data out (2 macros × 2 ports × 32).

Plain k-induction can't close these miters because held registers (a5_sum, configuration copies, slots) may differ for as long as nothing reads them, so the pairings are what closes the proof.

| unit | state bits a side | default (strengthened induction) | `abc pdr` alone | k-induction length 8 alone |
|---|---|---|---|---|
| vtx_bank | 372 | proved, 0.7 s | 4.2 s (latch model: 23.1 s) | not closed after 4.3 s |
| vtx_output | 90 | proved, 0.5 s | 0.8 s | |
| vtx_input | 47 | proved, 0.5 s | 0.6 s | |
| vtx_kernel | 356 | proved, 1.0 s | 140.5 s | time-out at 600 s |
| vtx_peak_list | 2354 | proved, 4.5 s | time-out at 900 s | not closed after 144 s |
| vtx_scan | 1707 | proved, 5.3 s | time-out at 600 s | time-out at 600 s |

Faulty copies:
- `make equiv-bad` (vtx_bank, A2 valid register made a wire): fails with a counterexample in about 11 s. Induction is not closed, then PDR finds a trace in which the read-enable pin of SRAM 0 differs in cycle 3.
- vtx_scan with its R4 valid register made a wire: fails with a counterexample in 206 s (`list_write_entry` differs in cycle 8).
- A register retimed by hand in vtx_bank (the saturation flag AND-ed with its valid into one new register) was proved in 2.7 s: induction was not closed, then PDR closed it.

### vtx_bank: the capture gate without the stall term is not equal at the unit's ports

Removing `run` from the enable of vtx_bank's capture gates (`.enable (read_done)`) fails with a four-cycle counterexample:
- cycle 1: a scan read.
- cycle 2: stall.
- from cycle 3: `read_data_1` already shows the new word, where release 1.5 still shows the old one.
- it stays different in the first cycle after the stall too.

The change is visible at the top as well. With a read at one edge and a stall in the next cycle, the capture flops take the later word while A2 and the scan's token 2 still hold the earlier item, which reads `read_data` after the stall. The bench's `+test=stalls` run from random start seed 1 fails on such a copy (event 13 gives a count of 13 where 14 is expected). The capture gates therefore keep the stall.

## Limits

- **One clock per unit** with either model. A unit whose registers, gates or macros take more than one input as a clock ends in ERROR: the latch model's assumption that every clock toggles every step would tie independent clocks together. vtx_regs and the top vtx use `clk` and `hclk`, so neither is listed, and the coverage check of `make equiv` fails if either differs from the reference commit.
- **Initial values.** A register with an initial value ends the run in ERROR, because silicon does not give one.
- **State the models reject** end the run with an ERROR rather than a guess: registers with a synchronous reset behind a gate, latches, and memories left after `memory_map`.

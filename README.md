# Drumlin-VEU slice

`veu_slice` is one 64-bit slice of the vector execution cluster of a clustered VLIW DSP core for 5G
baseband, built as a flat hard macro on ASAP7. Eight slices side by side make the core's 512-bit
vectors. Each cycle the slice takes one decoded bundle and sustains two FP32 FMAs, two adds, two
conversions, a 64-bit load and a 64-bit store, with an exposed pipeline, a 16-entry register file,
full bypassing, four 256x64 SRAMs with a DMA port, interrupt drain and restore, and a configuration
and status ring. The core clock is 860.16 MHz, seven times the 122.88 MHz sample rate.

<img src="doc/images/veu_slice_routed.png" width="120" alt="Routed slice of release 1.3 with its signal wires">

The routed slice of release 1.3 with its signal wires, drawn by `flow/image.py` from the final DEF
of run r40.

## Status

Release 1.3 is signed off at commit 5ac1953 by run r40. The run built every stage from synthesis in
an empty build folder, synthesis at commit 2983c50 and the later stages at be99d6b, whose flow
sources 5ac1953 keeps unchanged, and then ran `make signoff THREADS=14` at 5ac1953, which found
every stage up to date. Its `signoff` ended `SIGNOFF PASS veu_slice: 29 passed` (with `--record`),
and our own checks passed on its final database: scan shift, unknowns after reset, the bypass group
and `scripts/measure_targets`. `signoff run --release` on the same build ended `SIGNOFF PASS
veu_slice: 30 passed`. Every figure below is from run r40 unless it names another run. The sign-off,
bench, mutant and coverage figures come from `signoff`, and the others from our own scripts on r40's
final database. The history of the closing runs is in [Runs](runs/index.rst), section History.

## Targets and results

| Target | Specification | Release 1.3 (run r40) |
|---|---|---|
| Core clock | 1162.5 ps at SS with OCV, setup WNS >= 0 | +11.1 ps at SS in func (+227.0 ps at TT, +294.0 ps at FF), +858.1 ps at SS in shift |
| Hold | >= 0 at FF with 8 ps uncertainty | +5.2 ps at FF (+13.7 ps at TT, +23.4 ps at SS), func and shift |
| Scan enable in shift | 4 ns input budget at 100 MHz | timed from `scan_en` to 5,512 endpoints for setup and 5,435 for hold: setup +3,095 ps at SS, hold +31.8 ps at FF |
| Bypass path group | no exception, meets the clock | +526.0 ps at SS, 768 startpoints and 448 endpoints, every path single-cycle (`scripts/bypass_group`) |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1,000 (bench `+case=workload`) |
| Size | about 50,000 cells (estimate) | 45,834 synthesized cells, 49,394 final cells (7,458.1 um2), plus 2,809 um2 of SRAM |
| Outline | 4:1, 48% starting utilization, die at most 18,962 um2 | die 68.85 x 275.40 um (18,961 um2, passes), core 67.77 x 271.08 um, 47.77% at the start and 56.34% at the end (fixed at RTL freeze with 47.92%, run r21) |
| SLVT share | at most 35% of cells | 1.47% (725 of 49,394) |
| Clock tree | `clk` spread at most 60 ps at SS | 43.9 ps at SS (317.2 to 361.1 ps), 35.4 ps at FF (`scripts/measure_targets`) |
| Routing | signals M1 to M7, power M8 and M9 | no global route overflow, 0 detailed route violations at the route and after the ECO, sign-off's routing, DRC and LVS checks pass |
| Static IR drop | 3% per rail, 2 mW per SRAM | VDD 0.79%, VSS 0.78%, 35.0 mW at TT on the workload case |
| Slew and capacitance | the kit's limits at every corner | no pin over, worst slew 0.2708 ns at SS against 0.32 ns |
| Clock skew at port registers | sign-off's port budget | 10.6 ps at FF (7.7 ps at SS) against 58.1 ps on `clk`, 0 of 596 over, `ring_clk` passes |
| Scan | full scan, clock gating throughout | 8 chains on `clk` (610 and 611 flops), 1 on `ring_clk` (75), shift simulation passes (`scripts/scan_shift`) |
| Unknowns after reset | no control output unknown | none, `XPROP PASS` (`scripts/xprop_reset`) |
| Mutants | sign-off's bars | 30 of 30 caught, control 19 of 20 (survivor 92, see Open items) |
| Coverage | 90% of lines and branches | 633 of 633 lines, 212 of 212 branches, one branch excluded with a proof |

## Build and test

The project needs the installed `signoff` command (the sign-off of record, and only `SIGNOFF PASS`
signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, SymbiYosys, Verilator, Icarus Verilog, KLayout and Python 3. No package is
fetched at build time.

    make test        # model self-test, cases up to date, proofs, abutment, signoff lock, design, bench, mutants, coverage
    make place       # synthesis, floorplan, power grid, scan and placement in build/flow
    make check       # floorplan and scan targets on the placed database
    make early       # signoff --early on the placed database
    make cts         # clock tree
    make groute      # global route with slew, capacitance and hold repair
    make route       # detailed routing, fill and extraction
    make eco         # slew, setup and hold repair on the routed database
    make handoff     # final database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
    make update-views   # copy the hand-off LEF and Liberty into views/
    make abutment    # two abstracts side by side, and its negative run
    make signoff     # everything above from a clean checkout, signoff (--record) and our own checks
    signoff run signoff/veu_slice.toml --release   # the release bars on the built database
    make scan-sim xprop targets bypass-group   # our own checks one by one
    make formal-capture   # the CAPTURE rule after a ring reset, 29 proofs (about 35 min at 4 jobs)
    make cases       # regenerate tests/cases from the reference model

`make test` is the test command. CI (`.ci/run`) calls it in `make ci`, which also runs the flow
through placement, the floorplan check, the bypass group check and `signoff --early`. The proofs in
`make test` include `formal/add_near_carry.ys`, which shows that the one branch excluded from
coverage, the carry out of the add lane's near-path rounding, cannot be reached, and
`formal/ring_power_up.sby`, which joins the two halves of the ring handshake through crossings of
free delay from an arbitrary power-up state and proves, at the func clock ratio, that only an
accepted UPDATE changes the scale or clears a flag. Each has a negative run that must find its
counterexample, the latter on the ring RTL of release 1.2.

Release 1.2 was a functional ECO on 1.1's database. Its script `eco/nan_fixed.tcl`, its patch
`eco/nan_fixed.patch`, its faults in `eco/faults` and its configuration `signoff/veu_slice_eco.toml`
stay in the tree and run with the `make eco-*` targets of commit a6785e3. Release 1.3 carries the
change in its RTL and does not use them.

## Open items

- Control survivor 92 of the mutant run holds the `~rst_n` term of the core's reset indication at
  0, so the indication rises one `clk` cycle later, through the pending flop. The ring side then
  may sample it one ring cycle later, which stays inside every service bound of the interface
  specification, section Reset, since the indication reaches the ring side within 5.8 ns of the
  fall either way. No check of the specified figures can catch it.
- Survivor 15 of the second mutant draw (`signoff run --seed 2`), the ring-side status gate forced
  open, answers a CAPTURE with the status register's power-up contents before the core has sent a
  status word. The bench's CAPTUREs in the first three ring cycles catch it only from non-zero
  start values. Sign-off's bench check runs Verilator from zeros, where the mutant's answer is the
  zero that the specification allows, and its mutant runs start from all ones, where the draw
  catches it. On the RTL of 1.3 it is the only survivor of that draw (29 of 30 caught).
- The core-side `ring_reset_sync` held at 1 (survivor 25 of the second draw on the RTL of 1.2, not
  drawn on that of 1.3) keeps the core's status request up through a ring reset.
  `formal/ring_survivors.sby` proves that it differs from the RTL only in bits [20:16] and [7:0] of
  a CAPTURE answer, and `make formal-capture` (29 tasks, 35 min at 4 jobs on the RTL of 1.3) proves
  the CAPTURE rule of the interface specification, section Reset, for each of the 13 status bits on
  the RTL and on the variant. Checked from the 9th ring cycle the variant fails, and from the 10th
  flag bit 0 passes, so the variant meets the rule with two ring cycles to spare and no check of
  the rule can catch it. Not covered are the answers between the first and the 12th ring cycle.
- The reset handshake relies on the func clock ratio. `formal/ring_power_up.sby` holds every ring
  period to at least eight core edges, as 1162.5 ps and 10 ns give. With fewer than five it fails,
  because an UPDATE request that rises just before a ring reset can reach the core on the edge that
  ends its reset round.
- In shift, the path from `scan_en` into the ring chain is timed as a crossing within the 10 ns
  shift period, with no hold check. Its hold against `clk` is timed for the core chains.
- The bench does not compile under Icarus (unpacked structs in the bench, an unpacked array
  parameter in the scoreboard), so it has not run in a four-state simulator. `scripts/xprop_reset`
  runs its own short four-state bench after reset.
- Every figure that rests on the SRAM's timing view is an estimate, because the kit gives that view
  at the typical corner only.

## Release notes

### 1.3, the reset handshake, commit 5ac1953 (run r40)

- A ring reset during a core reset no longer ends the refusal. The ring side refuses on a core
  reset level through a synchronizer that its own reset leaves running, so an UPDATE in the first
  ring cycles after the ring reset is refused, not answered as applied and then dropped.
- Every core reset is seen. The core raises its reset indication only while the acknowledgement of
  the previous one is low, holds a reset that comes earlier as pending, and releases the
  indication only on its own acknowledgement. A burst of short resets is refused at least through
  the 12th ring cycle after the last rise.
- No reset and no power-up order applies an UPDATE that was never sent. The core applies only a
  request that rises after its reset round has ended, and that round ends no earlier than two
  cycles after the reset, so the core's uncleared synchronizers hold no earlier value.
- Operations are served again from the 16th ring cycle after a short reset's fall and the 14th
  after a long one's rise, as before, from the 18th after the fall for a reset that waits on the
  previous acknowledgement, and from the 16th after a ring reset that comes before the indication
  is released. The interface specification, section Reset, states the rules.
- `scan_en` is timed at sign-off in shift, with its 4 ns budget.
- The RTL carries the NaN-to-fixed change of 1.2, and the slice is laid out again (run r40) rather
  than changed by ECO. The abstract is 1.1's byte for byte, and the Liberty views are new.
- Signed off. `signoff` ended `SIGNOFF PASS veu_slice: 29 passed`, and `signoff run --release`
  `SIGNOFF PASS veu_slice: 30 passed`. Setup +11.1 ps at SS, hold
  +5.2 ps at FF, no slew or capacitance miss, DRC and LVS clean, IR drop 0.79% on VDD and 0.78% on
  VSS, 35.0 mW at TT.

### 1.2, the NaN-to-fixed ECO, commit cc08be0 (runs r35, r37 and r38)

- Convert op 00 gives -32768 (0x8000) with invalid for a NaN, quiet or signaling, of either sign,
  at every scale and in both lanes. 1.1 gives 0 with invalid.
- A scripted ECO (`eco/nan_fixed.tcl`) on 1.1's final database added 24 cells and rerouted 196
  nets. Signed off at cc08be0 by run r37 (`SIGNOFF PASS veu_slice_eco: 30 passed`), and run r38
  passed `signoff run --release` for it.

### 1.1, commit b901a37 (run r34)

- Signed off. The `signoff` of `make signoff` and `signoff run --release` on the same build each
  ended `SIGNOFF PASS veu_slice: 30 passed`. Setup +16.7 ps at SS, hold +6.8 ps at FF, IR drop
  0.73% on VDD and 0.78% on VSS, 35.0 mW at TT. The `clk` spread at SS is 44.9 ps, which 1.0 missed
  at 91.3 ps.

### 1.0, commit 1b49ee6 (runs r29 and r30)

- Not signed off, because the `clk` spread was 91.3 ps at SS against 60 ps. Every other check of
  `signoff run --release` passed on r29's database.

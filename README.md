# Drumlin-VEU slice

`veu_slice` is one 64-bit slice of the vector execution cluster of a clustered VLIW DSP core for 5G
baseband, built as a flat hard macro on ASAP7. Eight slices side by side make the core's 512-bit
vectors. Each cycle the slice takes one decoded bundle and sustains two FP32 FMAs, two adds, two
conversions, a 64-bit load and a 64-bit store, with an exposed pipeline, a 16-entry register file,
full bypassing, four 256x64 SRAMs with a DMA port, interrupt drain and restore, and a configuration
and status ring. The core clock is 860.16 MHz, seven times the 122.88 MHz sample rate.

<img src="doc/images/veu_slice_routed.png" width="120" alt="Routed slice of release 1.1 with its signal wires">

The routed slice of release 1.1 with its signal wires, drawn by `flow/image.py` from the final DEF
of run r33. Run r34 drew the same picture, byte for byte.

## Status

Release 1.1 is signed off at commit b901a37 (RTL commit ae540ba) by run r34, a
`make signoff THREADS=14` from a clean checkout in an empty build folder. Its `signoff` ended
`SIGNOFF PASS veu_slice: 30 passed`, and `signoff run --release` on the same build passed too. Every
figure below is from run r34 unless it names another run. The sign-off, bench, mutant and coverage
figures come from `signoff`, and the others from our own scripts on r34's final database. Release
1.2 is a functional ECO on 1.1's final database (run r35): a NaN converted to fixed point
gives -32768 where 1.1 gives 0. Release 1.2 is signed off at commit cc08be0 by run r37, a
`make signoff THREADS=14` from a clean checkout that rebuilt 1.1 stage for stage as r34 and the ECO
on that run's own final database as r35. Its two `signoff` runs, with `--record`, ended
`SIGNOFF PASS veu_slice: 29 passed` and `SIGNOFF PASS veu_slice_eco: 30 passed` (the record check
writes rather than compares), and our own checks passed on both databases. Run r38 repeated r37 on
a new machine at commit eed8d3f with the same figures, and `signoff run --release` on its build
ended `SIGNOFF PASS veu_slice: 30 passed` and `SIGNOFF PASS veu_slice_eco: 31 passed`.
The history of the closing runs is in [Runs](runs/index.rst), section History.

## Targets and results

| Target | Specification | Release 1.1 (commit b901a37, run r34) |
|---|---|---|
| Core clock | 1162.5 ps at SS with OCV, setup WNS >= 0 | +16.7 ps at SS in func (+226.6 ps at TT, +296.7 ps at FF), +879.4 ps at SS in shift |
| Hold | >= 0 at FF with 8 ps uncertainty | +6.8 ps at FF (+17.8 ps at TT, +26.3 ps at SS), func and shift |
| Bypass path group | no exception, meets the clock | +534.8 ps at SS, 768 startpoints and 448 endpoints, every path single-cycle (`scripts/bypass_group`) |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1,000 (bench `+case=workload`) |
| Size | about 50,000 cells (estimate) | 46,737 synthesized cells (5,994.6 um2), 50,159 final cells (7,546.5 um2), plus 2,809 um2 of SRAM |
| Outline | 4:1, 48% starting utilization, die at most 18,962 um2 | die 68.85 x 275.40 um (18,961 um2, passes), core 67.77 x 271.08 um, 48.37% at the start and 56.82% at the end (fixed at RTL freeze with 47.92%, run r21) |
| SLVT share | at most 35% of cells | 1.49% (749 of 50,159) |
| Clock tree | `clk` spread at most 60 ps at SS | 44.9 ps at SS (321.3 to 366.2 ps), 36.2 ps at FF (`scripts/measure_targets`) |
| Routing | signals M1 to M7, power M8 and M9 | no global route overflow, 0 detailed route violations at the route and after each ECO round, sign-off's routing, DRC and LVS checks pass |
| Static IR drop | 3% per rail, 2 mW per SRAM | VDD 0.73%, VSS 0.78%, 35.0 mW at TT on the workload case |
| Slew and capacitance | the kit's limits at every corner | no pin over, worst slew 0.2612 ns at SS against 0.32 ns |
| Clock skew at port registers | sign-off's port budget | 10.6 ps at FF (10.0 ps at SS) against 58.1 ps on `clk`, 0 of 600 over, `ring_clk` passes |
| Scan | full scan, clock gating throughout | 8 chains on `clk` (610 flops), 1 on `ring_clk` (73), shift simulation passes (`scripts/scan_shift`) |
| Unknowns after reset | no control output unknown | none, `XPROP PASS` (`scripts/xprop_reset`) |
| Mutants | sign-off's bars | 30 of 30 caught, control 20 of 20 |
| Coverage | 90% of lines and branches | 624 of 624 lines, 210 of 210 branches, one branch excluded with a proof |

Release 1.2 (runs r35, r37 and r38, the same figures) against 1.1, from `signoff` on each database:

| Figure | 1.1 (run r34) | 1.2 (run r35) |
|---|---|---|
| Setup at SS, func | +16.7 ps | +12.0 ps (the ECO's own path into convert C1 bit 15 of lane 1) |
| Hold at FF, func | +6.8 ps | +6.8 ps |
| Slew and capacitance | no pin over | no pin over |
| Cells, cell area | 50,159, 7,546.5 um2 | 50,183, 7,549.1 um2 |
| ECO change | | 24 cells added, none removed, resized or moved, 196 nets rerouted, abstract unchanged |
| IR drop, power | 0.775%, 35.0 mW | 0.775%, 35.0 mW |
| DRC, mutants, coverage | 0, 30 of 30 and 20 of 20, 100% | 0, 30 of 30 and 20 of 20, 100% |

## Build and test

The project needs the installed `signoff` command (the sign-off of record, and only `SIGNOFF PASS`
signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator, KLayout and Python 3. No package is fetched at build time.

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
    make signoff     # everything above and the 1.2 ECO from a clean checkout, both signoffs (--record), and our own checks
    make eco-source  # the 1.2 copy of the RTL, model, bench and cases in build/eco/src (eco/nan_fixed.patch)
    make eco-bench   # the copy's model self-test, its cases, and signoff's design and bench checks on it
    make eco-layout  # the 1.2 ECO (eco/nan_fixed.tcl) on the 1.1 final database
    make eco-handoff # the ECO's final database, GDS and views in build/eco/flow
    make eco-signoff # signoff/veu_slice_eco.toml and our own checks on the ECO's database
    signoff run signoff/veu_slice.toml --release   # the release bars on the built database
    make scan-sim xprop targets bypass-group   # our own checks one by one
    make cases       # regenerate tests/cases from the reference model

`make test` is the test command. CI (`.ci/run`) calls it in `make ci`, which also runs the flow
through placement, the floorplan check, the bypass group check and `signoff --early`, and the 1.2
copy's model self-test, cases and `signoff` design and bench checks (`make eco-bench`). The proofs in
`make test` include `formal/add_near_carry.ys`, which shows that the one branch excluded from
coverage, the carry out of the add lane's near-path rounding, cannot be reached, and its negative
run, which must find a counterexample.

## Open items

- Survivor 25 of the second mutant draw (`signoff run --seed 2`) holds the core-side
  `ring_reset_sync` output at 1, so the core keeps its status request up through a ring reset, which
  is visible at the ports. `formal/ring_survivors.sby` proves that it differs from the RTL only in
  bits [20:16] and [7:0] of a CAPTURE answer. `make formal-capture` (`formal/ring_capture_rule.sby`,
  29 tasks of 4 to 10 minutes, outside `make formal`) checks those answers against the rule of the
  interface specification, section Reset. A CAPTURE in the first ring cycle after a ring reset
  returns 0, and from the 12th ring cycle on a status bit that held its value in the core for the
  last 12 ring cycles comes back with that value. PDR proves the rule on the RTL and on the mutant
  for each of the 13 status bits, with at least eight `clk` edges in every ring period. Checked from
  the 9th ring cycle the mutant fails, because a word that the core sampled during the ring reset is
  answered up to ring cycle 9 after a flag has changed. From the 10th, flag bit 0 passes, so the
  mutant meets the rule with two ring cycles to spare and no check of the rule can catch it. Not
  covered are the answers between the first and the 12th ring cycle, and synchronizers that take an
  extra cycle to settle.
- Survivor 15 of that draw, the ring-side status gate forced open, answers a CAPTURE with the status
  register's power-up contents before the core has sent a status word. The bench's CAPTUREs in the
  first three ring cycles catch it only from non-zero start values. Sign-off's bench check runs
  Verilator from zeros, where the mutant's answer is the zero that the specification allows, and its
  mutant runs start from all ones, where the draw catches it.
- The bench does not compile under Icarus (unpacked structs in the bench, an unpacked array
  parameter in the scoreboard), so it has not run in a four-state simulator. `scripts/xprop_reset`
  runs its own short four-state bench after reset.
- Every figure that rests on the SRAM's timing view is an estimate, because the kit gives that view
  at the typical corner only.

## Release notes

### 1.2, the NaN-to-fixed ECO, commit cc08be0 (runs r35, r37 and r38)

- Convert op 00 gives -32768 (0x8000) with invalid for a NaN, quiet or signaling, of either sign,
  at every scale and in both lanes. 1.1 gives 0 with invalid. Nothing else changes.
- A scripted ECO (`eco/nan_fixed.tcl`) on 1.1's final database adds 24 cells and reroutes 196
  nets. `eco/nan_fixed.patch` carries the RTL, model, case and bench change, applied to a copy.
- Signed off. `signoff/veu_slice_eco.toml` ended `SIGNOFF PASS veu_slice_eco: 31 passed` on r35's
  database, and `make signoff` from a clean checkout of cc08be0 (run r37, 6 h 48 min) rebuilt 1.1
  and the ECO with the same figures, both `signoff` runs passing with `--record`. Run r38 did the
  same on a new machine, and `signoff run --release` passed for both configurations on its build.
  The ECO's views in `views/eco` are byte for byte the ones r37 and r38 built. Its abstract is
  1.1's but for its first comment line.

### 1.1, commit b901a37 (run r34)

- Signed off. The `signoff` of `make signoff` and `signoff run --release` on the same build each
  ended `SIGNOFF PASS veu_slice: 30 passed`. Setup +16.7 ps at SS, hold +6.8 ps at FF, no slew or
  capacitance miss, DRC and LVS clean, IR drop 0.73% on VDD and 0.78% on VSS, 35.0 mW at TT.
- The `clk` spread at SS is 44.9 ps, which 1.0 missed at 91.3 ps. The ECO sizes a clock leaf's
  driver for slew rather than splitting the leaf.
- Hand-off views are LEF and Liberty at SS, TT and FF in `views/`, byte for byte the ones r34 built.
  The [integration notes](doc/integration.rst) cover placement, ring order, clock insertion, port
  budgets, reset, DMA, interrupts, supplies, SRAM timing and the reference model.

### 1.0, commit 1b49ee6 (runs r29 and r30)

- Not signed off, because the `clk` spread was 91.3 ps at SS against 60 ps. `signoff run --release`
  ended `SIGNOFF PASS veu_slice: 31 passed` on r29's database, and r30 rebuilt every stage from a
  clean checkout of 1b49ee6 with the same figures and a passing `signoff`.
- Setup +17.0 ps at SS, hold +16.0 ps at FF, no slew or capacitance miss, DRC and LVS clean, IR drop
  1.00% on VDD and 0.77% on VSS, 34.7 mW at TT. The bypass group was +536.1 ps at SS with no
  exception, and the dense FMA interrupt schedule compared all 16 registers and the flags on the RTL
  and both netlists.
- Hand-off views in `views/`, and GDS, netlist, SPEF per corner and the integrator's SDC from
  `make handoff`.

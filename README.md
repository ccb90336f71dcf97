# Drumlin-VEU slice

`veu_slice` is one 64-bit slice of the vector execution cluster of a clustered VLIW DSP core for 5G
baseband, built as a flat hard macro on ASAP7. Eight slices side by side make the core's 512-bit
vectors. Each cycle the slice takes one decoded bundle and can sustain two FP32 FMAs, two adds, two
conversions, a 64-bit load and a 64-bit store, with an exposed pipeline, a 16-entry register file,
full bypassing from every result stage, four 256x64 SRAMs with a DMA port, interrupt drain and
restore, and a configuration and status ring. The core clock is 860.16 MHz (seven times the
122.88 MHz sample rate).

<img src="doc/images/veu_slice_placed.png" width="120" alt="Placed slice: SRAMs at the bottom against both long edges">

The placed slice (run r09), 67.8 um by 271.1 um of core: the control band at the top, the two
lanes' execution logic in the middle and the four SRAMs at the bottom against the long edges.

<img src="doc/images/veu_slice_routed.png" width="120" alt="Routed slice of runs r33 and r34 with its signal wires">

The routed slice of run r33 (RTL commit ae540ba, commit c3f27b2) with its signal wires, after
the ECO's second reroute, drawn by `flow/image.py` from the final DEF that `make signoff` wrote.
Run r34 (commit b901a37) drew the same picture, byte for byte.

**Status: signed off at commit b901a37 (run r34).** Run r34, a `make signoff THREADS=14` from a
clean checkout of commit b901a37 in an empty build folder (`runs/r34_closing_run.rst`), rebuilt every
stage from that one commit, and its `signoff` ended `SIGNOFF PASS veu_slice: 30 passed`
(`runs/r34_signoff.txt`), `rebuilt` included: the abstract and the three Liberty views it wrote are
byte for byte the ones committed in `views/`. Our own checks passed on its final database: scan
shift, unknowns after reset, the bypass group and `scripts/measure_targets`, which found the `clk`
spread at 44.9 ps at SS against the specification's 60 ps. Every stage gave run r33's figures line
for line; r33 had been built at c3f27b2 and failed only `rebuilt`, since the views committed then
were r32's, and r33's views were committed at 582ba43.

- Run r33 differs from r32 in one step of the ECO. A clock pin over its slew limit is now fixed by
  sizing up its leaf's driver (here one `BUFx2` to `BUFx3`), where r32 put a clock buffer in front
  of the register and so made it the latest register by 26 ps (69.6 ps of spread). Setup at SS
  moved from +1.6 to +16.7 ps, hold at FF from +8.0 to +6.8 ps.
- Run r32, a `make signoff` from a clean checkout of commit 6939173 with the `clk` tree balanced by
  cell size and threshold voltage and its upper nets at double spacing (`runs/r32_closing_run.rst`),
  brought the spread to 31.5 ps at the tree and 43.7 ps on the routed database, but 69.6 ps on the
  final database after the ECO.
- Run r29 built every stage from synthesis to the sign-off in an empty folder at commit 359be21
  (`runs/r29_closing_run.rst`). Every sign-off check passed on the design itself: setup +17.0 ps at
  SS, hold +16.0 ps at FF, no pin over the slew or capacitance limit, DRC, LVS, routing, IR drop,
  gatesim of both netlists, equivalence, crossings, mutants, coverage and faults. Its verdict was
  SIGNOFF FAIL on bookkeeping alone: the views in the clone were r27's (`rebuilt`), and two rows of
  the list of misses had nothing left under them (`slack`, `electrical`).
- The clock gates take `scan_en` from the nearest buffered `scan_en` net once the tree has placed
  them. In r28 ten SE pins on one long net stayed at 335 ps of slew through two ECO rounds, because
  repair_design judged that net by its wire estimate (`runs/r28_eco_rounds.rst`).
- Hold is repaired to 20 ps from global route on, and the ECO repairs on the extracted route, routes
  the whole block again and repeats once on the extraction of its own reroute. The first round's
  reroute took back about 20 ps of what it had repaired in r28 and r29, and the second round's
  little, so both runs ended with setup and hold met.
- The `clk` tree is built by structure (`flow/clock_tree.tcl`) and balanced by cell size and
  threshold voltage (`flow/clock_balance.tcl`). Its registers' insertion at SS spreads over 44.9 ps
  on r33's final database (r29: 91.3 ps).
- The global route has no overflow before any extra iteration since synthesis buffers are removed
  before placement (r26), and the detailed route takes 24 to 29 minutes at 14 threads (r21: 3 hours
  45 minutes).

**RTL freeze** is declared at commit 0e62c94: 5,911.2 um2 of synthesized cells (46,008 cells),
6,456.1 um2 placed, 2,809.0 um2 of SRAM, and a core of 67.77 x 271.08 um (die 68.85 x 275.40 um) at
47.92% starting utilization. A later RTL change needs a reason from a report, a review or a failing
test (`doc/spec.rst`, section RTL freeze). The pipelined reset (commit ae540ba) is the one such
change, for r21's worst setup path. The outline stays as it was fixed at freeze, and the new
netlist (46,737 cells, 5,994.6 um2) fills it to 48.37% at the start.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS with OCV | 1162.5 ps, setup WNS >= 0 | sign-off: +16.7 ps in func at SS, +226.6 ps at TT, +296.7 ps at FF, met in shift (+879.4 ps at SS) | run r34 |
| Hold at FF | >= 0 with 8 ps uncertainty | sign-off: +6.8 ps at FF, +17.8 ps at TT and +26.3 ps at SS, in func and shift | run r34 |
| Bypass path group | no exception, meets the clock | +534.8 ps worst slack at SS on the final database; 768 startpoints and 448 endpoints, every bypass path single-cycle (`scripts/bypass_group`) | run r34 |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1000 (`FIGURE slot_rate_permille`) | bench `+case=workload`, run r34 |
| Size | about 50,000 cells (estimate) | 46,737 synthesized cells (5,994.6 um2); 50,159 placed in the final database, 7,546.5 um2, plus 2,809 um2 SRAM | run r34 |
| Outline | 4:1, 48% starting utilization; die at most 18,962 um2 | die 68.85 x 275.40 um (18,961 um2, sign-off goal passes), core 67.77 x 271.08 um, fixed at RTL freeze with 47.92% at start; the pipelined reset's netlist fills it to 48.37%, 56.82% at the end | runs r21 (freeze) and r34, `scripts/measure_targets` |
| SLVT share | at most 35% of cells | 1.49% of the final cells (749 of 50,159) | run r34, `scripts/measure_targets` |
| Clock tree | clk spread at most 60 ps at SS (specification) | 321.3 to 366.2 ps at SS on the final database's extracted parasitics (44.9 ps, passes); FF 197.6 to 233.8 ps (36.2 ps). r32: 69.6 ps; r29: 91.3 ps; r21's stock tree: 164.9 ps | run r34, `scripts/measure_targets` |
| Routing | signals M1 to M7, power M8 and M9 | global route without overflow; detailed route 0 violations, and again after each ECO round; sign-off routing, DRC and LVS pass | run r34 |
| Static IR drop | 3% per rail, 2 mW per SRAM | sign-off: VDD 0.73%, VSS 0.78%, ideal supplies on the four M9 pins; 35.0 mW total at TT on the workload case | run r34 |
| Slew and capacitance | the kit's limits at every corner | sign-off: no pin over, worst slew 0.2612 ns at SS against 0.32 ns | run r34 |
| Clock skew at port registers | sign-off's port budget | 10.6 ps at FF (10.0 at SS) against 58.1 ps on `clk`, 0 of 600 port registers over; `ring_clk` passes | run r34 |
| Scan | full scan, clock gating throughout | 8 chains on clk (610 flops), 1 on ring_clk (73); shift simulation through every chain of the final netlist passes | run r34, `scripts/scan_shift` |
| Unknowns after reset | no control output unknown | none after reset (Icarus, four-state, `XPROP PASS`) | run r34, `scripts/xprop_reset` |
| Mutants | signoff's bars | 30 of 30 caught, control 20 of 20 (100%) | run r34 |
| Coverage | 90% of lines and branches | 624 of 624 lines, 210 of 210 branches (100%), one branch excluded with a proof | run r34 |

Runs r11 and r12 used the RTL of commit 70aba9e, r13 to r21 that of 0e62c94 and r22 to r34 that of
ae540ba (`runs/` has each run's record). Sign-off figures come from the whole `signoff run` of
`make signoff` in run r34 (`runs/r34_signoff.txt`), the bench, mutant and coverage figures from the
same run, and the others from our own scripts in that run on r34's final database. Figures
that rest on the SRAM's timing view are estimates, because the kit gives that view at the typical
corner only and we scale it by the kit's own flop ratios (1.45 late at SS, 0.70 early at FF).

The one excluded branch is the carry out of the add lane's near-path rounding, which no operands can
reach. `formal/add_near_carry.ys` proves it with a SAT solver over all operands, and
`formal/add_near_carry_negative.ys` shows that the same model finds a counterexample to a property
that does not hold. Both run in `make test`.

## Open items

- Mutants of a second draw (`signoff run --seed 2`): survivor 25 holds the output of the core-side
  `ring_reset_sync` at 1, so the core keeps its status request up through a ring reset. It is
  visible at the ports. `formal/ring_survivors.sby` proves that it differs from the RTL only in bits
  [20:16] and [7:0] of a CAPTURE answer. `formal/ring_capture_rule.sby` (`make formal-capture`,
  not part of `make formal` since its 29 proofs take 4 to 10 minutes each) checks those answers
  against the rule of the interface specification, section Reset: a CAPTURE in the first ring cycle
  after a ring reset returns 0, and from the 12th ring cycle on, a status bit that held its value in
  the core for the last 12 ring cycles comes back with that value. PDR proves the rule on the RTL
  and on the mutant for each of the 13 status bits (the eight flag bits and the five scale bits, one
  task a bit), with at least eight `clk` edges in every ring period as the specification's clocks
  give. The mutant with the rule checked from the 9th ring cycle fails: the core sampled its status
  word and raised the request while the ring side was in reset, a flag changed after that, and the
  ring side takes the old word in ring cycle 3 and answers it up to ring cycle 9. Checked from the
  10th ring cycle, flag bit 0 passes. So the mutant meets the rule with two ring cycles to spare,
  and no check of the specification's rule can catch it. Not covered: the answers between the first
  and the 12th ring cycle, and synchronizers that take an extra cycle to settle, which the model
  does not have.
- The ring-side status gate forced open (survivor 15 of that draw) answers a CAPTURE with the status
  register's power-up contents before the core has sent a status word. The bench's CAPTUREs in the
  first three ring cycles catch it only from non-zero start values: sign-off's bench check runs
  Verilator from zeros, where the mutant's answer is the zero that the specification allows, and
  its mutant runs start from all ones, where the draw now catches it.
- The bench does not compile under Icarus (unpacked structs in the bench, an unpacked array
  parameter in the scoreboard), so it has not run in a four-state simulator. `scripts/xprop_reset`
  runs its own short four-state bench after reset.
- Every figure that rests on the SRAM's timing view is an estimate, because the kit gives that view
  at the typical corner only.

Found by second-draw mutants and formal miters, and now caught: `entry_live[0]` stuck at 1 in the
FMA port's write select (the `bypass` case writes every register while FMA C1 holds an older
result), and a reset pipeline whose execution band leaves a one-cycle reset a cycle early (the
`reset` case resets for one, two and four cycles with flagged ops in flight, `formal/reset_flags.ys`
proves that no flag survives a core reset, and sign-off's faults check replays it as
`tests/faults/reset_execute_early.patch`).

## Release notes

### 1.1, commit b901a37

The figures are those of run r34 (RTL commit ae540ba), which rebuilt every stage from a clean
checkout of b901a37 and repeated run r33's figures. The design is signed off.

- Sign-off: the `signoff` of `make signoff` ended `SIGNOFF PASS veu_slice: 30 passed`, and
  `signoff run --release` on the same build ended `SIGNOFF PASS veu_slice: 30 passed`
  (`runs/r34_signoff.txt`). Setup +16.7 ps at SS, hold +6.8 ps at FF, no slew or capacitance miss,
  DRC and LVS clean, IR drop 0.73% on VDD and 0.78% on VSS, 35.0 mW at TT on the workload case.
- The `clk` spread at SS is 44.9 ps against the specification's 60 ps (`scripts/measure_targets`),
  which 1.0 missed at 91.3 ps. The ECO sizes a clock leaf's driver for slew rather than splitting
  the leaf.
- Hand-off: LEF abstract and Liberty at SS, TT and FF in `views/`, byte for byte the ones r34 built.
  `doc/integration.rst` gives placement, ring order, clock insertion, port budgets, reset, DMA,
  interrupts, supplies, SRAM timing and the reference model.
- Open: the items above.

### 1.0, commit 1b49ee6

The figures are those of runs r29 and r30 (RTL commit ae540ba), which are the same. r30 rebuilt
every stage from a clean checkout of 1b49ee6 and its `make signoff` ended with `signoff` passing.
The design is not signed off, because the `clk` spread is missed.

- Sign-off: `signoff run --release` ended `SIGNOFF PASS veu_slice: 31 passed` on r29's database.
  Setup +17.0 ps at SS, hold +16.0 ps at FF, no slew or capacitance miss, DRC and LVS clean,
  IR drop 1.00% on VDD and 0.77% on VSS, 34.7 mW at TT on the workload case.
- Hand-off: LEF abstract and Liberty at SS, TT and FF in `views/` (equal to the built ones under
  sign-off's rebuilt check), and GDS, netlist, SPEF per corner and the integrator's SDC from
  `make handoff`. `doc/integration.rst` gives placement, ring order, clock insertion, port budgets,
  reset, DMA, interrupts, supplies, SRAM timing and the reference model.
- The two results: the bypass group at SS is +536.1 ps with 768 startpoints and 448 endpoints and
  no exception (`runs/r29_bypass_ss.txt`, specification section Bypass path group), and the dense
  FMA interrupt schedule compares all 16 registers and the flags on RTL and both netlists
  (specification section Verification).
- Missed: the `clk` spread, 91.3 ps at SS against 60 ps. Open: the items above.

## Tools

The project needs the `signoff` command (the sign-off of record; only `SIGNOFF PASS` signs the
design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, KLayout and Python 3. No package is fetched at build time.

## Use

    make test        # model self-test, cases up to date, proofs, abutment, signoff lock, design, bench, mutants, coverage
    make place       # synthesis, floorplan, power grid, scan and placement in build/flow
    make check       # floorplan and scan targets on the placed database
    make early       # signoff --early on the placed database
    make cts         # clock tree (flow/clock_tree.tcl for clk)
    make groute      # global route with slew, capacitance and hold repair
    make route       # detailed routing, fill and extraction
    make eco         # slew, setup and hold repair on the routed database
    make handoff     # final database, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
    make update-views   # copy the hand-off LEF and Liberty into views/
    make abutment    # two abstracts side by side, and its negative run
    make signoff     # everything above from a clean checkout, signoff, and our own checks
    signoff run signoff/veu_slice.toml --release   # the release bars on the built database
    make scan-sim xprop targets bypass-group   # our own checks one by one
    make cases       # regenerate tests/cases from the reference model

`make test` is the test command that CI (`.ci/run`) calls as part of `make ci`, which also runs the
flow through placement, the floorplan check, the bypass group check and `signoff --early`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `veu_slice` |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `flow/` | SDC, ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | checks of our own that `signoff` does not make |
| `formal/` | proofs behind the coverage exclusion, the flag reset rule, the ring survivors and the CAPTURE rule after a ring reset |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | abstract and Liberty at SS, TT and FF, written by `make handoff` and copied by `make update-views` |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |

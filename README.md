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

<img src="doc/images/veu_slice_routed.png" width="120" alt="Routed slice of run r27 with its signal wires">

The routed slice of run r27 (RTL commit ae540ba) with its signal wires, routed again by the ECO to 0
violations, drawn by `flow/image.py` from the final DEF that `make signoff` wrote.

**Status: not signed off.** Run r27 (RTL commit ae540ba with the pipelined reset) is the closing run
of the present flow: one `make signoff` in a clean clone built every stage to the detailed route at
commit f2c1fab, and the stages from the ECO on at commit f8105f2, whose flow inputs up to the route
are the same. It ended SIGNOFF FAIL with 25 checks passing (DRC, LVS, routing, IR drop, gatesim of
the final netlist among them). Two misses remain in the design: hold at FF by 0.9 ps at one endpoint,
and slew over 0.32 ns at ten clock-gate SE pins on `scan_en` (0.3385 ns at worst), both left by the
ECO's reroute after its repairs. The three failed checks were bookkeeping, settled by the commits
after the run but not yet confirmed by another sign-off run: `clocks` passed every item but still held
r21's pending row (removed), `rebuilt` compared r21's views (r27's are committed), and `record`
compared r21's figures (r27's are recorded). `signoff/pending` lists the two misses with their
figures.

- The global route of the present netlist overflowed 24,335 times before its iterations (r23)
  because synthesis had put 6,434 buffers on the select and source nets without knowing where
  their loads would be. They are removed before placement, and the global route of r27 has no
  overflow before any extra iteration (r26, r27).
- The detailed route of r27 reached 0 violations in 48 minutes at 14 threads (r21: 3 hours 45
  minutes), with setup -0.2 ps at SS on one endpoint and hold -1.4 ps at FF in the flow's own
  extracted timing, and the bypass group at +517.7 ps.
- The ECO repairs slew, setup (20 ps margin) and hold (10 ps margin) on the routed parasitics and
  then routes the whole block again, because a route of only the changed nets stuck at 76
  violations and ran out of memory (r27). The ECO took 52 minutes and routed to 0 violations; sign-off
  then read setup +5.5 ps at SS and hold -0.9 ps at FF: the reroute used up most of the margins.
- The `clk` tree is built by structure (`flow/clock_tree.tcl`) with a level of tap drivers. On the
  final database its registers' insertion at SS spreads over 84.2 ps (299.8 to 383.9 ps), which
  misses the specification's 60 ps (r21's stock tree: 164.9 ps). Port skew passes with 31.6 ps
  against 58.1 ps.
- The core reset is pipelined (rst_n registered by the top edge and again in each band, two cycles
  of latency), which took r21's worst setup path off the 640 ps input budget.

**RTL freeze** is declared at commit 0e62c94: 5,911.2 um2 of synthesized cells (46,008 cells),
6,456.1 um2 placed, 2,809.0 um2 of SRAM, and a core of 67.77 x 271.08 um (die 68.85 x 275.40 um) at
47.92% starting utilization. A later RTL change needs a reason from a report, a review or a failing
test (`doc/spec.rst`, section RTL freeze). The pipelined reset (commit ae540ba) is the one such
change, for r21's worst setup path. The outline stays as it was fixed at freeze, and the new
netlist (46,737 cells, 5,994.6 um2) fills it to 48.37% at the start.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS with OCV | 1162.5 ps, setup WNS >= 0 | sign-off: +5.5 ps in func at SS (worst `lane[0].fma.e3_magnitude[45]` to `lane[0].fma.e4_sticky`), met at TT and FF and in shift | run r27 |
| Hold at FF | >= 0 with 8 ps uncertainty | sign-off: -0.9 ps at FF at 1 of 10,717 endpoints (`lane[0].results.prm_p1_q[6]` to `lane[0].bank.entry[12].entry_q[6]`); +21.3 ps at SS and +11.1 ps at TT | run r27 |
| Bypass path group | no exception, meets the clock | +540.3 ps worst slack at SS on the final database; 768 startpoints and 448 endpoints, every bypass path single-cycle (`scripts/bypass_group`) | run r27 |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1000 (`FIGURE slot_rate_permille`) | bench `+case=workload` |
| Size | about 50,000 cells (estimate) | 46,737 synthesized cells (5,994.6 um2); 48,175 placed in the final database, 7,396.5 um2, plus 2,809 um2 SRAM | run r27 |
| Outline | 4:1, 48% starting utilization; die at most 18,962 um2 | die 68.85 x 275.40 um (18,961 um2, sign-off goal passes), core 67.77 x 271.08 um, fixed at RTL freeze with 47.92% at start; the pipelined reset's netlist fills it to 48.37%, 56.00% at the end | runs r21 (freeze) and r27, `scripts/check_floorplan` |
| SLVT share | at most 35% of cells | 0.83% of the final cells (399 of 48,175) | run r27, `scripts/measure_targets` |
| Clock tree | clk spread at most 60 ps at SS (specification) | 299.8 to 383.9 ps at SS on the final database's extracted parasitics (84.2 ps, fails); FF 191.9 to 244.0 ps. r21's stock tree: 164.9 ps | run r27, `scripts/measure_targets` |
| Routing | signals M1 to M7, power M8 and M9 | global route without overflow; detailed route 0 violations in 48 minutes (r21: 3 hours 45 minutes), and again after the ECO; sign-off routing, DRC and LVS pass | run r27 |
| Static IR drop | 3% per rail, 2 mW per SRAM | sign-off: VDD 1.00%, VSS 0.77%, ideal supplies on the four M9 pins; 34.6 mW total at TT on the workload case | run r27 |
| Slew | the kit's 0.32 ns at every corner | sign-off: 10 pins over at SS, 6 at TT and 7 at FF, all clock-gate SE pins on `scan_en` (worst 0.3385 ns) | run r27 |
| Clock skew at port registers | sign-off's port budget | 31.6 ps at SS against 58.1 ps on `clk`, 0 of 600 port registers over; `ring_clk` passes | run r27 |
| Scan | full scan, clock gating throughout | 8 chains on clk (609-610 flops), 1 on ring_clk (73); shift simulation through every chain of the final netlist passes | run r27, `make scan-sim` |
| Unknowns after reset | no control output unknown | none in 536 checked cycles (Icarus, four-state) | run r27, `make xprop` |
| Mutants | signoff's bars | 30 of 30 caught, control 20 of 20 (100%) | run r27 |
| Coverage | 90% of lines and branches | 624 of 624 lines, 210 of 210 branches (100%), one branch excluded with a proof | run r27 |

Runs r11 and r12 used the RTL of commit 70aba9e, r13 to r21 that of 0e62c94 and r22 to r27 that of
ae540ba (`runs/` has each run's record). Sign-off figures come from the whole `signoff run` of
`make signoff` in run r27 (`runs/r27_signoff.txt`), the bench, mutant and coverage figures from the
same run, and the others from our flow's own sessions or scripts on r27's final database. Figures
that rest on the SRAM's timing view are estimates, because the kit gives that view at the typical
corner only and we scale it by the kit's own flop ratios (1.45 late at SS, 0.70 early at FF).

The one excluded branch is the carry out of the add lane's near-path rounding, which no operands can
reach. `formal/add_near_carry.ys` proves it with a SAT solver over all operands, and
`formal/add_near_carry_negative.ys` shows that the same model finds a counterexample to a property
that does not hold. Both run in `make test`.

## Open items

- Hold at FF (-0.9 ps, one endpoint) and slew at ten clock-gate SE pins (run r27). A second ECO
  round on the new route's parasitics should close both; release 1.0 follows a sign-off that
  passes.
- The `clk` spread after routing is 84.2 ps at SS against the specification's 60 ps (r27). What is
  left comes from the tap drivers: the trunk end by the register files feeds six of them across
  its band, a sparse band's two, and their outputs differed by 24 ps on r26's placement.
- r27 built the stages up to the route at commit f2c1fab and the rest at f8105f2. The flow inputs
  of the early stages are the same at both commits, but a rebuild of every stage in an empty folder
  at one commit has not been run since.
- Mutants of a second draw (`signoff run --seed 2`): of its five survivors, two now fail on new
  tests (FMA vectors at the addend's pinning boundary, and a ring step that raises flags while an
  UPDATE's request is held). The fifth, `entry_live[0]` stuck at 1 in the FMA port's write select of
  r4, is visible at the ports. FMA C1 keeps its last result, and the mutant writes it to r4 after
  an idle FMA slot that names r4 and while an FMA to r4 is held by an interrupt. The `bypass` case
  now covers both for every register, and the mutant fails it at cycle 362 (sign-off's seed-2 draw
  and a copy of the RTL with the mutation). The seed-2 draw was run again and left survivors 15
  and 25, which the next two items cover. Neither is equivalent to the RTL.
- Survivor 25 holds the output of the core-side `ring_reset_sync` at 1. The draw ORs a 1 onto the
  flop's input, so the output stays at 1 after the reset as well, and the core no longer drops its
  status request while the ring side is in reset. This is visible at the ports. In a PDR
  counterexample a CAPTURE in the fourth ring cycle after a one-cycle ring reset returns
  0x00000002, a flag raised just after that reset, where the RTL has restarted its handshake and
  still returns 0. The Reset section of the interface specification allows zeros or the status
  that has arrived in those cycles. `formal/ring_survivors.sby` proves with PDR, from reset of both
  domains, with scan shift off and for any ratio of the two clocks, that the mutant's
  `ring_out_op` and `scale` equal the RTL's and that its `ring_out_data` differs only in bits
  [20:16] and [7:0] of a CAPTURE answer. Whether every such answer also meets the 12-ring-cycle
  rule of the Ring section is not proven. A PDR run of that rule on the RTL and on each of the two
  survivors, with 8 or 9 `clk` edges per ring cycle, was stopped after 28 minutes without a result.
- Survivor 15 enables the ring-side status gate in every cycle, so the ring side copies the core's
  status word register at every ring edge instead of once per handshake. The register has no reset,
  so until the core first sends its status after power-up a CAPTURE can return whatever the register
  came up with. In a PDR counterexample a CAPTURE in the second ring cycle after reset returns
  0x00080000 where the RTL returns 0, and the specification allows only zeros or status that has
  arrived there. `formal/ring_survivors.sby` also shows that the mutant differs from the RTL only in
  bits [20:16] and [7:0] of a CAPTURE answer, which then equal the register one ring edge earlier.
  Every bench run now sends a CAPTURE in each of the first three ring cycles after the power-up
  resets, and each answer must be a refusal or zeros, compared with `===` so that an unknown bit
  fails. The effect depends on the simulator's start values. Sign-off's bench check builds with
  Verilator's `--x-initial unique` and runs from zeros, where the register comes up 0 and the mutant
  passes, as the specification allows. Its mutant runs start from all ones, where the mutant answers
  0x001F00FF in the second ring cycle. A copy of the RTL with the gate's enable tied to 1 fails every
  run from all ones and from a random start (`actual 1/001f00ff` and `1/0001007b`) and passes every
  run from zeros. The real RTL passes every run from zeros, all ones and two random starts. The seed-2
  draw was run again and now catches survivor 15 on `case=saturate`, 29 of 30, leaving survivor 25.
  The bench does not compile under Icarus (unpacked structs in the bench, an unpacked array parameter
  in the RTL), so it has not been run in a four-state simulator.
- The reset-pipeline fault (the execution band's reset taking `rst_n` a stage early) is visible at
  the ports. With `rst_n` low for a single cycle the units leave reset one cycle before the issue
  stage clears its E1 valids, so an op issued in the cycle before the reset enters its unit and
  raises its flags after the reset. A 16-cycle bounded search on a miter of the core domain (ring
  stage and SRAMs as black boxes) found the difference on `flag_set`. In a simulation at the ports
  an sNaN goes into r1 through the permute input in cycle 201, an add r2 = r1 + r1 is issued in
  cycle 206 and `rst_n` is low in cycle 207 only. A CAPTURE 28 ring cycles later returns 0x00000001
  (invalid) with the fault and 0 from the RTL. The Reset section of the interface specification
  clears the flags and gives an op issued before R no effect after it, so the fault breaks the
  specification. `formal/reset_flags.ys` proves by induction on the RTL that `flag_set[4:0]` stays
  0 in the four cycles after a core reset, with the units' raw flags cut and left free. Its
  negative run applies the fault and finds a counterexample, so `make formal` catches the fault.
  The `reset` case now ends with three rounds in which the FMA, the add (from an sNaN in r1) and
  the convert raise flags in each of the six cycles before a core reset of one, two and four cycles,
  and a CAPTURE 140 cycles after each reset must read 0. A copy of the RTL with the fault fails the
  first round with `cycle 479 field status expected flags 00 and ring_overrun 0, actual word
  0000000b`, the flags of the add and the FMA. It passes the two- and four-cycle rounds and every
  other run, since the fault shows only after a one-cycle reset. The real RTL passes all three
  rounds. Neither fault is a patch in `tests/faults`, so sign-off's faults check does not replay
  them.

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
| `formal/` | proofs behind coverage exclusions |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | abstract and Liberty at SS, TT and FF, written by `make handoff` and copied by `make update-views` |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |

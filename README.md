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

<img src="doc/images/veu_slice_routed.png" width="120" alt="Routed slice of run r21 with its signal wires">

The routed slice of run r21 (RTL commit 0e62c94) with its signal wires, detailed-routed to 0
violations, drawn by `flow/image.py` from the final DEF that `make signoff` wrote.

**Status: not signed off.** The last sign-off is that of run r21 (RTL commit 0e62c94): one `make
signoff` from a clean checkout placed, built the tree, routed the slice to 0 detailed-route
violations and ended SIGNOFF OPEN, with 24 checks passing (DRC, LVS and routing among them) and
slack, electrical and clocks open in `signoff/pending`. Since then the work has gone at the causes
of those misses, judged at the tree and at global route (runs r22 to r25), and no later run has been
routed:

- The core reset is pipelined (rst_n is registered by the top edge and again in each band, two
  cycles of latency), which takes r21's worst setup path, `rst_n` to `lsu.access_enable[1]`, off
  the 640 ps input budget. The model, the bench and the reset sections of the interface
  specification follow, and every bench run passes.
- The `clk` tree is built by structure (`flow/clock_tree.tcl`) instead of by the stock builder.
  After the tree stage of run r24 the clk registers' arrivals at SS ran from 298.5 to 362.3 ps
  without derates (r21: 300.6 to 465.5 ps), and the tree stage met setup (+20.2 ps) and hold at
  both corners (+15.7 ps at SS, +9.8 ps at FF), where r21's stopped at -52.8 ps.
- Scan flops and clock gates may be sized, slew and capacitance are repaired with 10% margins at
  every stage, and setup with the 20 ps that sign-off read worse than the flow on r21.
- The global route is now the block. With the new netlist it overflows 22,000 to 27,000 times
  before its congestion iterations, whether the placement is free (r23) or seeded in the plan's
  bands (r24, r25), against 2,851 for r21, and 30 iterations leave a few overflows and detours that
  cost up to 490 ps of setup. r21's own netlist, synthesized again, gives 2,415 under the present
  flow with a free placement, so the flow is not the cause and the new netlist is. Seeding the
  bands made r21's netlist worse (37,427), so the flow keeps the free placement. Detailed routing
  is not started. `runs/` has the maps and the counts.

The ECO stage and the closing `make signoff` through every stage at one commit wait for a global
route without overflow.

**RTL freeze** is declared at commit 0e62c94: 5,911.2 um2 of synthesized cells (46,008 cells),
6,456.1 um2 placed, 2,809.0 um2 of SRAM, and a core of 67.77 x 271.08 um (die 68.85 x 275.40 um) at
47.92% starting utilization. A later RTL change needs a reason from a report, a review or a failing
test (`doc/spec.rst`, section RTL freeze). The pipelined reset (commit ae540ba) is the one such
change, for r21's worst setup path. The outline stays as it was fixed at freeze, and the new
netlist (46,737 cells, 5,994.6 um2) fills it to 48.37% at the start.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS with OCV | 1162.5 ps, setup WNS >= 0 | sign-off: -48.2 ps in func at SS, 52 of 10,295 endpoints (worst `rst_n` to `lsu.access_enable[1]`), without the ECO | run r21 |
| Hold at FF | >= 0 with 8 ps uncertainty | sign-off: -74.3 ps at FF (717 endpoints), -77.9 ps at TT and -88.8 ps at SS, without the ECO | run r21 |
| Bypass path group | no exception, meets the clock | +384.6 ps worst slack at SS, routed and extracted; 768 startpoints and 448 endpoints, every bypass path single-cycle (`scripts/bypass_group`) | run r21 |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1000 (`FIGURE slot_rate_permille`) | bench `+case=workload` |
| Size | about 50,000 cells (estimate) | 46,737 synthesized cells (5,994.6 um2), 48,030 placed (6,603.2 um2), plus 2,809 um2 SRAM; 53,442 instances after the tree | run r24 |
| Outline | 4:1, 48% starting utilization; die at most 18,962 um2 | die 68.85 x 275.40 um (18,961 um2), core 67.77 x 271.08 um, fixed at RTL freeze with 47.92% at start; the pipelined reset's netlist fills it to 48.37% | runs r21 (freeze) and r24, `scripts/check_floorplan` |
| SLVT share | at most 35% of cells | 0.49% of the final cells (258 of 52,814) | run r21, `scripts/measure_targets` |
| Clock tree | clk spread at most 60 ps at SS (specification) | after the tree: 298.5 to 362.3 ps at SS without derates (63.8 ps), mean 320.4 ps at SS and 202.6 ps at FF; not yet routed. Last routed: 300.6 to 465.5 ps (164.9 ps, fails) | runs r24 and r21, `scripts/measure_targets` |
| Routing | signals M1 to M7, power M8 and M9 | r21: global route without overflow; detailed route 0 violations at the tenth pass, from 28,434 after the first; sign-off routing check passes. Present netlist: about 23,800 global-route overflows before the iterations and 8 after 30 of them; not detail-routed | runs r21, r23 and r24 |
| Static IR drop | 3% per rail, 2 mW per SRAM | sign-off: VDD 0.765%, VSS 0.776%, ideal supplies on the four M9 pins; 32.8 mW total at TT on the workload case | run r21 |
| Slew | the kit's 0.32 ns at every corner | sign-off: 478 pins over at SS and 5 at TT, none at FF, without the ECO | run r21 |
| Clock skew at port registers | sign-off's port budget | 59.7 ps at SS against 58.1 ps on `clk`, 34 of 716 port registers over; `ring_clk` passes | run r21 |
| Scan | full scan, clock gating throughout | 8 chains on clk (609-610 flops), 1 on ring_clk (73); shift simulation through every chain of the final netlist passes | run r21, `make scan-sim` |
| Unknowns after reset | no control output unknown | none in 536 checked cycles (Icarus, four-state); passes in run r21 | `make xprop` |
| Mutants | signoff's bars | 30 of 30 caught, control 20 of 20 (100%) | `make test`, CI on commit 47b7261 |
| Coverage | 90% of lines and branches | 624 of 624 lines, 210 of 210 branches (100%), one branch excluded with a proof | `make test`, CI on commit 47b7261 |

Runs r11 and r12 used the RTL of commit 70aba9e, r13 to r21 that of 0e62c94 and r22 to r25 that of
ae540ba (`runs/` has each run's
record). The bench, mutant and coverage figures are from the sign-off's function checks of CI on commit
47b7261, the RTL with the pipelined reset. Sign-off figures come from the whole `signoff run` of `make signoff` (run r21); the others
from our flow's own sessions with both corners loaded. Figures that
rest on the SRAM's timing view are estimates, because the kit gives that view at the typical corner
only and we scale it by the kit's own flop ratios (1.45 late at SS, 0.70 early at FF).

The one excluded branch is the carry out of the add lane's near-path rounding, which no operands can
reach. `formal/add_near_carry.ys` proves it with a SAT solver over all operands, and
`formal/add_near_carry_negative.ys` shows that the same model finds a counterexample to a property
that does not hold. Both run in `make test`.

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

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

**Status: not signed off.** The slice is placed on its floorplan and has its clock tree. Setup and
hold were met at both corners after the tree in run r06. Its global route overflowed in the
operand-mux band (run r07), and the placement was spread over the whole column to relieve it (runs
r08 and r09), which left four `rst_n` paths to the far end of the column 12.8 ps short after the
tree. Global routing of r09 now leaves 19 units of overflow, with setup at -207.5 ps on global-route parasitics (run r10). The stage then stopped in its incremental global route, which did not yet allow the same overflow; that is fixed in the script, and detailed routing and the ECO repair are the next steps. No routed database, GDS, hand-off views or whole `signoff`
run exist yet. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS with OCV | 1162.5 ps, setup WNS >= 0 | +0.8 ps after the clock tree (r06); -12.8 ps on the spread placement (r09); estimated wires, not routed | runs r06, r09 |
| Hold at FF | >= 0 with 8 ps uncertainty | +9.9 ps after the clock tree | run r06 |
| Bypass path group | no exception, meets the clock | +477.7 ps worst slack after the clock tree | run r06 |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1000 (`FIGURE slot_rate_permille`) | bench `+case=workload` |
| Size | about 50,000 cells (estimate) | 47,256 placed cells, 6,466 um2, plus 2,809 um2 SRAM; 55,666 instances after the tree | runs r06 |
| Outline | 4:1, 48% starting utilization | core 67.77 x 271.08 um, 47.76% at start | run r03 |
| SLVT share | at most 35% of cells | 0.1% placed | run r06 |
| Clock tree | (no limit given) | clk 247.9 to 372.0 ps at SS, 124.1 ps skew; ring_clk 126.9 to 154.4 ps | run r06 |
| Routing | signals M1 to M7, power M8 and M9 | global route overflow 51,301 (r07); 19 after spreading and the M3 setting (r10); detailed route not run yet | runs r07, r10 |
| Static IR drop | 3% per rail, 2 mW per SRAM | not run | |
| Scan | full scan, clock gating throughout | 8 chains on clk (608-609 flops), 1 on ring_clk (73); shift simulation passes | `make scan-sim` |
| Unknowns after reset | no control output unknown | none in 536 checked cycles (Icarus, four-state) | `make xprop` |
| Mutants | signoff's bars | all caught at the default draw, none surviving | `make test` |
| Coverage | 90% of lines and branches | 605 of 605 lines, 205 of 206 branches | `make test` |

Runs r06 to r09 used the RTL of commit 70aba9e, and r03 the RTL of e6c3fa0 (`runs/`
has each run's record). The bench, mutant and coverage figures are from `make test` on the current
commit. The timing figures come from our flow's own sessions with both corners loaded and estimated
parasitics. Figures that rest on the SRAM's timing view are estimates, because the kit gives that
view at the typical corner only and we scale it by the kit's own flop ratios (1.45 late at SS, 0.70
early at FF).

## Tools

The project needs the `signoff` command (the sign-off of record; only `SIGNOFF PASS` signs the
design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, KLayout and Python 3. No package is fetched at build time.

## Use

    make test        # model self-test, cases up to date, signoff lock, design, bench, mutants, coverage
    make place       # synthesis, floorplan, power grid, scan and placement in build/flow
    make check       # floorplan and scan targets on the placed database
    make early       # signoff --early on the placed database
    make cts route   # clock tree, then global and detailed routing
    make handoff     # final database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC
    make signoff     # everything above from a clean checkout, signoff, and our own checks
    make scan-sim xprop targets   # our own checks one by one
    make cases       # regenerate tests/cases from the reference model

`make test` is the test command that CI (`.ci/run`) calls as part of `make ci`, which also runs the
flow through placement, the floorplan check and `signoff --early`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `veu_slice` |
| `tb/` | self-checking testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `flow/` | SDC, ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | checks of our own that `signoff` does not make |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |

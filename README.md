# Drumlin-VEU slice

`veu_slice` is one 64-bit slice of the vector execution cluster of a clustered VLIW DSP core for 5G
baseband, built as a flat hard macro on ASAP7. Eight slices side by side make the core's 512-bit
vectors. Each cycle the slice takes one decoded bundle and can sustain two FP32 FMAs, two adds, two
conversions, a 64-bit load and a 64-bit store, with an exposed pipeline, a 16-entry register file,
full bypassing from every result stage, four 256x64 SRAMs with a DMA port, interrupt drain and
restore, and a configuration and status ring. The core clock is 860.16 MHz (seven times the
122.88 MHz sample rate).

<img src="doc/images/veu_slice_placed.png" width="120" alt="Placed slice: SRAMs at the bottom against both long edges">

The placed slice (run r03), 67.8 um by 271.1 um of core: the control band at the top, the two
lanes' execution logic in the middle and the four SRAMs at the bottom against the long edges.

**Status: not signed off.** The design has been placed and its clock tree tried; routing, GDS and
a whole `signoff` run are still to come. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock at SS with OCV | 1162.5 ps, setup WNS >= 0 | -0.3 ps placed; -53.1 ps after the first tree (rst_n fan-out) | runs r03, r04 |
| Bypass path group | no exception, meets the clock | +504.5 ps worst slack, placed | run r03 |
| Sustained slot rate | 1,000 per 1,000 cycles on each of FMA, add, convert, load, store | 1000 (`FIGURE slot_rate_permille`) | bench `+case=workload` |
| Size | about 50,000 cells (estimate) | 46,604 placed cells, 6,364 um2, plus 2,809 um2 SRAM | run r03 |
| Outline | 4:1, 48% starting utilization | core 67.77 x 271.08 um, 47.76% at start | run r03 |
| SLVT share | at most 35% of cells | 0.6% | run r03 |
| Routing | signals M1 to M7, power M8 and M9 | set in the flow; not routed yet | |
| Static IR drop | 3% per rail, 2 mW per SRAM | not run | |
| Hold at FF | met | not judged before the tree | |
| Scan | full scan, clock gating throughout | 8 chains on clk (606-607 flops), 1 on ring_clk (73) | run r03 |
| Mutants | signoff's bars | 30 of 30, and 19 of 20 in control | `make test` |
| Coverage | 90% of lines and branches | 605 of 605 lines, 205 of 206 branches | `make test` |

## Tools

The project needs the `signoff` command (the sign-off of record; only `SIGNOFF PASS` signs the
design off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, KLayout and Python 3. No package is fetched at build time.

## Use

    make test        # model self-test, cases up to date, signoff lock, design, bench, mutants, coverage
    make place       # synthesis, floorplan, power grid, scan and placement in build/flow
    make check       # floorplan and scan targets on the placed database
    make early       # signoff --early on the placed database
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

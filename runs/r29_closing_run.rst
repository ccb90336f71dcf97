r29: make signoff from a clean clone, scan_en by the gates, hold repaired from global route
==========================================================================================

Class: closure (slew, hold). RTL commit ae540ba, flow commit 359be21. ``make signoff THREADS=14``
in a fresh clone with an empty build folder, every stage from synthesis to the sign-off checks at
that one commit.

Run r28 met setup and hold at sign-off but left ten clock-gate SE pins on one scan_en net over the
slew limit (``runs/r28_eco_rounds.rst``). Commit 359be21 makes each clock gate take scan_en from the
nearest buffered scan_en net once the tree has placed it, repairs hold to 20 ps at global route, and
lets the ECO split loads that stay over the limit on the extracted route.

The run
-------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis to           as in r27 and r28 (46,737 cells; 44,350 placed, setup +22.0 ps     14 min
placement              at SS)
clock tree             493 gates moved to a nearer scan_en net; setup +20.5 ps, hold      3 min
                       +25.0 ps at SS and +9.7 ps at FF, as in r28
global route           0 overflow without extra iterations; 350 slew buffers in 175       11 min
                       nets and 1,707 hold buffers; hold +17.2 ps at FF, setup -29.0 ps
                       at SS on global-route parasitics
detailed route         0 violations; routed and extracted: setup -19.3 ps at SS, hold     29 min
                       +2.2 ps at FF, 22 slew pins over (none an SE pin)
ECO                    two rounds, 0 violations after each reroute (below)                67 min
=====================  =================================================================  ===========

.. code-block:: text

   before:         slow: setup WNS -19.3 hold WNS 35.3 ps  fast: hold WNS 2.2 ps   slew pins over 22
   after round 1:  slow: setup WNS -2.8 hold WNS 11.9 ps   fast: hold WNS -0.5 ps  slew pins over 1
   after round 2:  slow: setup WNS 17.0 hold WNS 41.2 ps   fast: hold WNS 16.0 ps  slew pins over 0
   rounds 2, nets rerouted 1706, clock buffers 0, split buffers 0, detailed route violations 0

Round 1 buffered 105 nets and resized 95 cells for slew, resized 54 cells and cloned two for setup,
and added 330 hold buffers (312 endpoints under 20 ps, against 1,863 in r28, whose global route
repaired hold to 10 ps only). Its reroute again took about 20 ps of the setup and hold it had
repaired. Round 2 changed 219 nets and lost little in its reroute, as in r28. No load was left over
the limit after repair_design, so the ECO split none.

With the hold buffers that global route now adds, the routed setup was -19.3 ps against r28's
-0.2 ps, and the route stage took five minutes longer.

Sign-off
--------

The sign-off (``runs/r29_signoff.txt``) ended ``SIGNOFF FAIL veu_slice (not signed off): 27 passed;
failed: slack, electrical, rebuilt``. Each failure was the project's bookkeeping, and nothing in the
design failed:

==========  ============================================================================================
Check       Result
==========  ============================================================================================
slack       Every timing item passes. Setup +17.0 ps in func at SS (``lane[0].fma.e3_magnitude[45]`` to
            ``e4_sticky``), +240.9 ps at TT and +307.4 ps at FF. Hold +16.0 ps at FF, +25.2 ps at TT
            and +41.2 ps at SS. The check failed on r27's pending row, under which nothing failed.
electrical  Every slew and capacitance item passes, worst slew 0.2681 ns at SS (``_76510_/A2``). The
            check failed on r27's pending row, under which nothing failed.
rebuilt     The LEF equals r27's; the three Liberty files differ from r27's.
others      design, bench, coverage (624 of 624 lines, 210 of 210 branches), mutants, gatesim (24 of
            24), equiv, rtl, crossings, structure, size, placement, macros, grid, routing, drc, lvs,
            corners, parasitics, power (34.7 mW at TT), ir (VDD 1.00%, VSS 0.77%), clocks (port skew
            34.5 ps at SS against 58.1 ps), sdc, constrained, exceptions, goals, faults (3 of 3) and
            record (16 of 16 within 2% of r27's figures) pass.
==========  ============================================================================================

Our own checks in the same run: ``scripts/scan_shift`` passed (nine chains), ``scripts/xprop_reset``
passed, ``scripts/bypass_group`` passed (bypass group +536.1 ps at SS in ``runs/r29_bypass_ss.txt``),
and ``scripts/measure_targets`` failed on the clk spread only (297.0 to 388.3 ps at SS, 91.3 ps;
SLVT 0.87% of 50,131 cells; utilization 56.76%; every pin on its edge).

After the run
-------------

The views of r29 were committed, the two pending rows removed, and ``signoff run --record`` on r29's
build wrote r29's figures to ``runs/signoff.csv`` and ended ``SIGNOFF PASS veu_slice: 30 passed``.
These changes touch no flow input, so at the commit that holds them (702da11) ``make signoff`` in
r29's folder rebuilt no stage. It ended ``SIGNOFF PASS veu_slice: 30 passed``, with scan shift,
unknowns after reset and the bypass group passing and ``measure_targets`` failing on the clk spread
alone, and ``signoff run --release`` at the same commit ended ``SIGNOFF PASS veu_slice: 31 passed``
(``runs/r29_release.txt``). A ``make signoff`` from a clean checkout of that commit has not been run.

==========================  ==========================  ==========================
Figure                      r28 (sign-off)              r29 (sign-off)
==========================  ==========================  ==========================
setup at SS                 +20.5 ps                    +17.0 ps
hold at FF                  +16.6 ps                    +16.0 ps
slew pins over at SS        10                          0 (worst 0.2681 ns)
clk spread at SS            87.4 ps                     91.3 ps (``measure_targets``)
ECO hold buffers            1,924                       410
placed cells (final)        50,064                      50,131
==========================  ==========================  ==========================

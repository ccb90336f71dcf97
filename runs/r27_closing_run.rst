r27: make signoff from a clean checkout, synthesis buffers removed, tap drivers in the clk tree
===============================================================================================

Class: closure (every class). RTL commit ae540ba, flow commit f2c1fab. ``make signoff THREADS=14``
in a fresh clone with an empty build folder, every stage from synthesis to the sign-off checks.

The clk tree before the run
---------------------------

On run r26's V1 placement the tree of commit 8307828 spread the clk registers' arrivals over 291.2
to 392.9 ps at SS without derates (115.0 ps by ``scripts/measure_targets``, which takes the earliest
early arrival and the latest late one). Taking each register's path apart stage by stage showed
where the spread came from:

=========  =================  ==================================================================
Stage      Delay (ps)         Cause of the spread
=========  =================  ==================================================================
trunk end  214.6 to 234.3     The trunk end by the register files drove 29 taps across its band.
tap        30.0 to 79.9       Taps on that trunk end saw its slow edge: 77 ps for a tap with
                              five loads, against 30 ps on a trunk end with three taps.
gate       21.2 to 57.6       ICGx2 with one leaf 33 ps on average, ICGx5 with four 51 ps, and
                              the BUFx3 group buffer 38 ps.
leaf       16.8 to 37.2       Within 3 ps (standard deviation) everywhere.
=========  =================  ==================================================================

Each change was tried by building the tree alone on the same placement (``flow/clock_tree.tcl``,
then legalization), at two threads:

============================================================  ====================  ============
Tree                                                          Register arrivals at  Spread by
                                                              SS, no derates (ps)   measure_targets
============================================================  ====================  ============
commit 8307828                                                291.2 to 392.9        115.0
taps at BUFx12f, trunk ends at BUFx24                         288.2 to 379.2        -
same, gates ICGx1 to ICGx4                                    288.2 to 384.6        -
a level of tap drivers (up to six taps within 24 um)          314.9 to 379.3        -
tap drivers, gates ICGx1 and ICGx3 to x5, BUFx2 group buffer  319.0 to 379.0        74.1
same, tap drivers up to twelve taps                           319.0 to 379.0        -
same as the fourth row, trunk ends at BUFx24                  322.9 to 380.8        71.6
============================================================  ====================  ============

The last row went into the flow (commit f2c1fab). What is left is the tap drivers' own spread
(245.3 to 269.7 ps): the trunk end of the band by the register files feeds six drivers across the
band, the sparse bands two.

The run
-------

The clone of commit f2c1fab built every stage from synthesis to the detailed route in an empty
build folder. The ECO stage of that commit failed (below), so its ECO was rewritten (commit
f8105f2) and the same build folder was brought to that commit with ``git pull``: no input of a
stage up to the route had changed, so ``make signoff`` reran only the ECO and the stages after it.

=====================  ==================================================================  ===========
Stage                  Figures                                                             Runtime
=====================  ==================================================================  ===========
synthesis              46,737 cells, 5,994.6 um2 (the RTL of ae540ba, as in r23 to r26)    3 min 52 s
scan                   6,453 synthesis buffers removed; 9 chains (8 on clk of 609 to 610    4 min 3 s
                       flops, 1 on ring_clk of 73)
placement              44,350 cells (taps left out), 6,783.2 um2, SLVT 0.5%; setup +22.0   13 min 20 s
                       ps at SS, bypass group +596.8 ps
clock tree             89 taps, 26 tap drivers, 513 gates (416 copies), 795 leaves; setup  249 s
                       +20.5 ps, hold +25.0 ps at SS and +9.7 ps at FF
global route           0 overflow without extra iterations, 581,658 um; setup -30.7 ps     459 s
                       at SS (add lane E2 to ``flag_set[3]``, add chain C1), hold met
detailed route         21,008 violations after the first pass, 5,428 after the second,     48 min
                       0 at the end; routed and extracted: setup -0.2 ps at SS (one
                       endpoint), hold +20.0 ps at SS and -1.4 ps at FF; bypass group
                       +517.7 ps
=====================  ==================================================================  ===========

The detailed route took 48 minutes at 14 threads, against 3 hours 45 minutes and 28,434
violations after the first pass in r21, so the routing-time row is met at the cause: the global
route no longer hands the router any overflow.

After routing, ``scripts/measure_targets`` on the extracted parasitics reads the clk registers'
insertion at SS as 299.0 to 383.4 ps, a spread of 84.4 ps against the specification's 60 ps (FF:
191.8 to 243.5 ps, 51.6 ps). Utilization is 55.88% of the core with the SRAMs, SLVT 0.55% of
47,907 cells, every pin on its edge, signal wires on M2 to M7.

The first ECO
-------------

The ECO of commit f2c1fab repaired on the route's parasitics: 87 slew pins (156 buffers in 83
nets), 26 setup endpoints to +20.3 ps with the 20 ps margin (60 cells resized, 43 of them to
another threshold voltage, one clone) and 112 hold endpoints (111 buffers). It then dropped the
wires of the 675 nets on changed cells and routed them again while keeping every other wire. That
route fell from 3,610 violations to 76 in five passes and stayed there (M2: 28 shorts, 21
end-of-line keep-outs, 17 spacing; M3: 4 shorts), where new cells sat under kept wires. In its
stubborn-tile passes the router grew to 43.8 GB and was killed by the kernel:

.. code-block:: text

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 30% with 76 violations.
       elapsed time = 00:05:01, memory = 43763.40 (MB).
   make[1]: *** [.../flow/backend.mk:49: .../build/flow/8_eco.odb] Killed

Since the whole block now routes clean in 48 minutes, the ECO drops every signal wire after its
repairs and routes the block again on its guides (commit f8105f2).

The second ECO and sign-off
---------------------------

At commit f8105f2 the ECO made the same repairs (the run is repeatable at 14 threads) and routed the
whole block again in 44 minutes to 0 violations (20,987 after the first pass; the stage took 52
minutes in all). The flow's own
timing then read:

.. code-block:: text

   before:  slow: setup WNS -0.2 TNS -0.2 hold WNS 20.0 ps  fast: setup WNS 311.0 TNS 0.0 hold WNS -1.4 ps
   after:  slow: setup WNS 5.5 TNS 0.0 hold WNS 21.3 ps  fast: setup WNS 312.0 TNS 0.0 hold WNS -0.9 ps

The repairs had reached +20.3 ps of setup and +10.0 ps of hold on the first route's parasitics, so
the reroute took 15 ps of the setup margin and 11 ps of the hold margin back. (The summary's count
of added cells, -270,865, subtracts the fillers that the ECO removes; it is wrong and not used.)

The sign-off (``runs/r27_signoff.txt``) ended ``SIGNOFF FAIL veu_slice (not signed off): 25 passed;
failed: clocks, rebuilt, record; open: slack, electrical``:

==========  =========================================================================================
Check       Result
==========  =========================================================================================
slack       34 of 36. Setup met everywhere (+5.5 ps in func at SS, ``lane[0].fma.e3_magnitude[45]`` to
            ``e4_sticky``). Hold -0.9 ps at FF in func and shift at 1 of 10,717 endpoints
            (``lane[0].results.prm_p1_q[6]`` to ``lane[0].bank.entry[12].entry_q[6]``), +21.3 ps at
            SS and +11.1 ps at TT.
electrical  7 of 13. Slew over 0.32 ns at 10 pins at SS, 6 at TT, 7 at FF, every one a clock gate's
            SE pin on ``scan_en`` (worst ``lane[0].results.position[10].gate.icg/SE``, 0.3385 ns).
            Capacitance passes.
clocks      16 of 17. Every tree, port-skew and clock-slew item passes (port skew 31.6 ps at SS
            against 58.1 ps, 0 of 600 port registers over; clock slew 33.8 ps at TT); the failure is
            r21's pending row, under which nothing fails any more.
rebuilt     0 of 4: the clone still held r21's views.
record      10 of 16: the figures moved from r21's (cell area 7,396.5 against 7,011.3 um2, setup
            +5.5 against -48.2 ps, hold -0.9 against -88.8 ps, power 34.6 against 32.8 mW).
others      design, bench, coverage, mutants (30 of 30, control 20 of 20), gatesim (synthesized and
            final netlists, 24 of 24), equiv, rtl, crossings, structure, size, placement, macros,
            grid, routing, drc, lvs, corners, parasitics, power (34.6 mW at TT), ir (VDD 1.00%, VSS
            0.77%), sdc, constrained, exceptions, goals and faults (3 of 3) pass.
==========  =========================================================================================

Our own checks in the same ``make signoff``: ``scripts/scan_shift`` passed (nine chains),
``scripts/xprop_reset`` passed (no control output unknown in 536 cycles), ``scripts/bypass_group``
passed (768 startpoints, 448 endpoints, 5,376 pairs single-cycle; bypass group +540.3 ps at SS in
``runs/r27_bypass_ss.txt``), and ``scripts/measure_targets`` failed on the clk spread only
(299.8 to 383.9 ps at SS, 84.2 ps, on the final database's SPEF; SLVT 0.83%; utilization 56.00%).

After the run, the views of r27 were committed, ``signoff run --record`` wrote r27's figures to
``runs/signoff.csv``, and the clocks row was taken out of ``signoff/pending``. No sign-off run has
confirmed that state yet.

Before and after
----------------

==========================  ==========================  ===============================
Figure                      r21 (sign-off)              r27 (sign-off)
==========================  ==========================  ===============================
setup at SS                 -48.2 ps, 52 endpoints      +5.5 ps
hold at FF                  -74.3 ps, 717 endpoints     -0.9 ps, 1 endpoint
slew pins over at SS        478                         10
port registers over skew    34 of 716                   0 of 600
clk spread at SS            164.9 ps                    84.2 ps (``measure_targets``)
global-route overflow       2,851 before iterations     0
detailed route              3 h 45 min                  48 min, and 44 min in the ECO
bypass group at SS          +384.6 ps                   +540.3 ps
==========================  ==========================  ===============================

Left open: the hold and slew misses (a second ECO round on the new route's parasitics is the next
step), the clk spread, and a rebuild of every stage at one commit in an empty folder.

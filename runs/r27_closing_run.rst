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

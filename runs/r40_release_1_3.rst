r40: release 1.3, the mended reset handshake laid out again
===========================================================

Class: a full layout from synthesis of the RTL of release 1.3, then ``make signoff THREADS=14`` at
commit 5ac1953 on the same build. Machine: 15 cores, 47 GB. ``make handoff THREADS=14`` in a fresh
clone with an empty build folder. Synthesis ran at commit 2983c50 (15:18 to 15:20 UTC), and every
later stage at be99d6b from 15:53, after two changes to the shift mode of the SDC. The flow's stamps
follow the content of its sources, and none of them changed after be99d6b, so ``make signoff`` at
5ac1953 found every stage up to date and ran ``signoff`` and our own checks alone (13.6 min, exit
0), and ``signoff run --release`` on that build passed (11 min). Run r39, a rebuild of 1.1 and 1.2
at a6785e3 as the start of an ECO, was stopped after seven minutes when the release went to a new
layout instead.

Why a new layout
----------------

The mend adds four flops in the core domain (``reset_pending``, the two of ``reset_age`` and
``core_reset_active``) and two in the ring domain (the new ``core_reset_ack_sync``), takes the reset
off three synchronizers and changes the logic around them. An ECO on 1.2's database would have
needed new scan flops stitched into the chains and new clock tree sinks, which its ``[frozen]``
table keeps out. The flow had closed 1.1 from a clean checkout three times (r34, r37, r38), so we
laid the RTL out again, with 1.2's NaN change now in the RTL.

Stages
------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis              45,834 cells (46,737 for 1.1)                                      2 min
floorplan to           setup +20.4 ps at SS, hold -11.9 ps at FF before the tree          9 min
placement
clock tree             setup +20.1 ps at SS, hold +9.7 ps at FF                           21 min
global route           no congestion marker, setup -28.8 ps at SS after repair (TNS       14 min
                       -721.6 ps), hold +17.4 ps at FF (r34: -30.5 ps, TNS -540.5 ps)
detailed route         violations after each pass 20570 4961 4476 163 3 1 1 0, routed     53 min
                       and extracted setup -13.5 ps at SS (TNS -224.1 ps), hold +14.4 ps
                       at FF, 16 slew pins over
ECO                    one round: setup +11.1 ps at SS, hold +5.2 ps at FF, no slew or    51 min
                       capacitance pin over, 1222 nets rerouted, 0 route violations
finish, views          final database, GDS, views and picture                             8 min
sign-off               ``signoff`` at 14 jobs with ``--record``, then own checks          14 min
=====================  =================================================================  ===========

CI (``.ci/run`` in a clean clone of 2dae7ff, empty HOME, at ``nice 19``) ran beside the detailed
route and passed in 1323 s.

Sign-off and own checks
-----------------------

``signoff`` was version 1.6d. ``SIGNOFF PASS veu_slice: 29 passed; not applicable: lock, frozen,
antenna, levels, record`` (``r40_signoff.txt``). Among its figures:

- setup +11.1 ps at SS in func, +858.1 ps in shift; hold +5.2 ps at FF;
- no pin over the slew or capacitance limit, worst slew 0.2708 ns at SS;
- ``clk`` skew at the 596 port registers 10.6 ps at FF against 58.1 ps;
- IR drop 0.79% on VDD and 0.78% on VSS, 35.0 mW at TT on the workload case;
- equivalence of all 4959 registers with the synthesized netlist, crossings with no unlisted one,
  gatesim of both netlists from four start states;
- mutants 30 of 30 and control 19 of 20 (survivor 92, below), coverage 633 of 633 lines and 212 of
  212 branches, faults 9 of 9.

In shift, ``scan_en`` is now timed. It reaches 5,512 endpoints for setup and 5,435 for hold at each
corner, with its worst setup slack +3,095 ps at SS (a clock gate's enable) and its worst hold slack
+31.8 ps at FF.

Our own checks on the final database: ``scan_shift`` PASS (chains of 610 and 611 flops on ``clk``,
75 on ``ring_clk``), ``xprop_reset`` PASS, ``bypass_group`` PASS (+526.0 ps at SS),
``measure_targets`` PASS (``clk`` spread 43.9 ps at SS, SLVT 1.47%, 56.34% utilization at the end).

=======================  =====================  =====================
Figure                   1.1 (run r34)          1.3 (run r40)
=======================  =====================  =====================
Setup at SS, func        +16.7 ps               +11.1 ps
Hold at FF               +6.8 ps                +5.2 ps
Final cells, area        50,159, 7,546.5 um2    49,394, 7,458.1 um2
``clk`` spread at SS     44.9 ps                43.9 ps
IR drop VDD, VSS         0.73%, 0.78%           0.79%, 0.78%
ECO rounds               2                      1
=======================  =====================  =====================

What failed or stayed open
--------------------------

Two shift-mode forms of the ``scan_en`` constraint failed ``signoff --early`` on this run's placed
database before the layout went on. Referencing ``scan_en`` to both clocks left its clock-level
crossing bound as the only one that sign-off's exception check attributes, so a ``-through``
exception on the port net's loads matched no path (``2 of 8 exceptions match no path in any
mode``), even though OpenSTA applied it. The timer also crashed on a net as a through point. The
committed form gives ``scan_en`` against ``clk`` only, with ``set_max_delay 10000
-ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]``, and passed the early
check. The ring chain's ``scan_en`` path therefore has no hold check.

Control survivor 92 of the mutant run delays the core's reset indication by one ``clk`` cycle,
which stays inside every figure of the interface specification (README, Open items). Survivor 107
of an earlier mutant run on the same RTL (``reset_pending`` stuck at 0) led to the bench's sweep of
a second reset 16 to 46 clk cycles after the first, and to the fault ``reset_pending_lost``.

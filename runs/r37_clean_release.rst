r37: releases 1.1 and 1.2 from one clean checkout
=================================================

Class: the closing run of both releases at one commit. Commit cc08be0 (RTL commit ae540ba, and
``eco/nan_fixed.patch`` for 1.2). ``make signoff THREADS=14`` in a fresh clone with an empty build
folder, alone on a machine of r34's kind (AMD EPYC, 15 cores, 47 GB), from 15:27 to 22:15 UTC
(6 h 48 min, ``make`` exit 0).

Why this run
------------

Release 1.2 (run r35) was an ECO on the final database of r34, and its sign-off ran on that
database. That leaves open whether one commit rebuilds both releases. This run builds every stage
of 1.1 from synthesis, then the ECO on that run's own final database, and signs off both, each
``signoff`` with ``--record``, which ``make signoff`` passes since commit cc08be0. Commit cc08be0
differs from bd64160, the last commit of r35, only in that flag and one README line. An earlier try
at commit 3bb9e5a (r36) was stopped by the out-of-memory killer in its detailed route, while ECO
trials ran beside it; nothing else ran beside this one.

Stages
------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis to           setup +22.0 ps at SS at placement (as in r34)                      21 min
placement
clock tree             setup +20.0 ps at SS, hold +10.0 ps at FF (as in r34)              34 min
global route           as in r34                                                          18 min
detailed route         violations after each pass 21636 5596 4761 229 7 2 1 1 0, as in    74 min
                       r34; setup -11.0 ps at SS, hold +15.0 ps at FF, 21 slew pins over
1.1 ECO                two rounds, each a full reroute to 0 violations: setup +16.7 ps    156 min
                       at SS, hold +6.8 ps at FF, 1513 nets rerouted, one clock leaf
                       driver sized (as in r34)
finish, views          final database, GDS, views and picture by 20:42                    9 min
1.1 sign-off           ``signoff`` at 7 jobs beside the 1.2 ECO (own checks after it)     21.5 min
1.2 ECO                ``eco/nan_fixed.tcl`` at 8 threads on this run's final database    51 min
                       beside the 1.1 sign-off: route passes 344 25 19 0, setup +12.0 ps
                       at SS, hold +6.8 ps at FF, 24 cells (as in r35)
1.2 finish, sign-off   final database, GDS, views, ``signoff`` at 7 jobs, own checks      42 min
=====================  =================================================================  ===========

The LEF abstract, the three Liberty views and the routed picture that the 1.1 stages wrote are byte
for byte the ones committed in ``views/`` and ``doc/images/veu_slice_routed.png``.

Sign-off and own checks
-----------------------

1.1: ``SIGNOFF PASS veu_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record``.
``record`` is not applicable with ``--record``: it wrote the 14 figures to ``runs/signoff.csv``,
and the file came out unchanged, so they are r34's. ``rebuilt`` passed (4 of 4). The clone lies
where the lock is out of reach, so ``lock`` was run apart, in the project's own checkout at
cc08be0: ``signoff run signoff/veu_slice.toml --only lock`` passed (2 of 2), and so did the same
for ``signoff/veu_slice_eco.toml`` (1 of 1).

1.2: ``SIGNOFF PASS veu_slice_eco: 30 passed; not applicable: lock, antenna, levels, record``.
``record`` wrote the configuration's 14 figures, and ``runs/signoff.csv`` came out unchanged, so
they are r35's. ``frozen`` passed (6 of 6): 24 cells added, none removed, resized or moved, 196
nets rerouted against this run's own 1.1 final database. ``rebuilt`` passed, so the ECO's LEF and
Liberty views are byte for byte those in ``views/eco``. Setup +12.0 ps at SS, +227.0 ps at TT,
+296.2 ps at FF; hold +6.8 ps at FF, +17.8 ps at TT, +26.3 ps at SS; shift setup +879.6 ps at SS;
50,183 placed cells, 7,549.1 um2; IR drop 0.775%; 35.0 mW at TT on the workload case; 0 DRC and
router violations; mutants and control mutants 100%; lines and branches 100%; faults 2 of 2.

Our own checks passed on both final databases: ``scan_shift`` (9 chains), ``xprop_reset`` (the
1.1 RTL, and the patched copy for 1.2), ``measure_targets`` (SLVT 1.49%, 749 of 50,159 and of
50,183; ``clk`` spread 44.9 ps at SS on both) and ``bypass_group``.

The whole make took 6 h 48 min, against 2 h 56 min for the clean repeat of 1.1 alone on
786f49f: the 1.1 ECO stage took 156 min here, and the 1.2 ECO and both sign-offs ran after it.

Not done
--------

``signoff run --release`` was not run on this build for either configuration. CI was not run on
cc08be0; its last run was on dae749e, and cc08be0 changes only the ``signoff`` target, which CI does
not call, and the README.

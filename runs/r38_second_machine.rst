r38: both releases again on a new machine, and the release bars
=================================================================

Class: a repeat of the closing run r37 on a new machine of the same kind (AMD EPYC, 15 cores,
47 GB), followed by ``signoff run --release`` for both configurations. Commit eed8d3f, which
differs from r37's commit cc08be0 in the README and ``runs/`` only. ``make signoff THREADS=14`` in
a fresh clone with an empty build folder, from 23:06 to 02:34 UTC (3 h 28 min, ``make`` exit 0,
26.2 GB at most in one process). CI (``.ci/run`` in a second clean clone of eed8d3f, empty HOME)
ran beside the first 11 minutes at ``nice 19`` and passed in 683 s.

Why this run
------------

Run r37 left two things open. ``signoff run --release`` had never run on a 1.2 database, and the
release bars of 1.1 had last run on r34's build. The machine was also new, so the run shows
whether the flow repeats on other hardware at the pinned thread count.

Stages
------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis to           as in r34 and r37                                                  10 min
placement
clock tree             as in r34 and r37                                                  16 min
global route           as in r34 and r37                                                  9 min
detailed route         violations after each pass 21636 5596 4761 229 7 2 1 1 0           40 min
1.1 ECO                round 1 setup +16.3 ps at SS, hold -3.2 ps at FF; round 2 setup    80 min
                       +16.7 ps at SS, hold +6.8 ps at FF; 1513 nets rerouted, one clock
                       leaf driver sized
finish, views          final database, GDS, views and picture                             7 min
1.1 sign-off           ``signoff`` at 7 jobs (12 min) beside the 1.2 ECO, own checks      16 min
1.2 ECO and finish     synthesis of the patched copy, ``eco/nan_fixed.tcl`` at 8 threads  29 min
                       on this run's final database, final database, GDS and views
1.2 sign-off           ``signoff`` at 7 jobs (13 min), then own checks                    17 min
release bars           both ``--release`` runs side by side at 7 jobs each                14 min
=====================  =================================================================  ===========

Every stage gave r37's figures. The routed picture is byte for byte
``doc/images/veu_slice_routed.png``, and ``git status`` in the clone was clean after the run, so
``runs/signoff.csv``, ``views/`` and ``views/eco`` came out unchanged.

Sign-off and own checks
-----------------------

``signoff`` was version 1.6d. From ``make signoff`` (``r38_signoff.txt``):

- 1.1: ``SIGNOFF PASS veu_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record``.
  Setup +16.7 ps at SS, hold +6.8 ps at FF, 50,159 cells, 7,546.5 um2, 35.0 mW.
- 1.2: ``SIGNOFF PASS veu_slice_eco: 30 passed; not applicable: lock, antenna, levels, record``.
  ``frozen`` passed with 24 cells added, none removed, resized or moved, and 196 nets rerouted.
  Setup +12.0 ps at SS, hold +6.8 ps at FF, 50,183 cells, 7,549.1 um2, 35.0 mW, IR drop 0.775%.

Then on the same build:

- ``signoff run signoff/veu_slice.toml --release``: ``SIGNOFF PASS veu_slice: 30 passed``.
- ``signoff run signoff/veu_slice_eco.toml --release``: ``SIGNOFF PASS veu_slice_eco: 31 passed``.

In the release runs ``record`` compares rather than writes, and it passed for both. ``lock`` is not
applicable in the clone, so it was run in the project's own checkout at eed8d3f:
``signoff run ... --only lock`` passed for both configurations (2 of 2 and 1 of 1).

Our own checks passed on both final databases: ``scan_shift`` (9 chains), ``xprop_reset``,
``measure_targets`` (SLVT 1.49%, ``clk`` spread 44.9 ps at SS, 321.3 to 366.2 ps) and
``bypass_group`` (768 startpoints, 448 endpoints).

Not done
--------

Nothing else was run. The open items of the README are unchanged.

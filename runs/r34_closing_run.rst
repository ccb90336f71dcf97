r34: closing run at one commit, every stage, with the committed views
=====================================================================

Class: the closing run of every stage at one commit. RTL commit ae540ba, commit b901a37.
``make signoff THREADS=14`` in a fresh clone with an empty build folder, on a machine of the same
kind as r33's (AMD EPYC at 2.0 GHz, 15 cores, 47 GB), from 22:38 to 03:44 UTC (5 h 6 min).

Why this run
------------

Run r33 rebuilt every stage at commit c3f27b2, but its ``signoff`` failed ``rebuilt``, because the
committed views were r32's; r33's views were committed at 582ba43 and signed on r33's build. Commit
b901a37 holds r33's views and no flow input that differs from c3f27b2. This run rebuilds every
stage from b901a37 alone, so that one commit carries both the flow and the views that sign-off
compares.

Beside the run, one core (niced) ran the per-bit proofs of ``formal/ring_capture_rule.sby`` and
later ``make formal-capture THREADS=1`` in a clean clone of commit 1346a9a (154 min, exit 0: 27
proofs passed and the two tasks that must fail failed), and from 00:56 to 02:01 the CI script ran niced in another clone.
Neither reads or writes this run's folder.

Stages
------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis to           44,350 placed cells, 213 SLVT, 6,783.2 um2; setup +22.0 ps at SS   16 min
placement              (as in r33)
clock tree             978 clock buffers, 50,294 instances; setup +20.0 ps at SS, hold    28 min
                       +10.0 ps at FF (as in r33)
global route           setup -30.5 ps at SS after repair (TNS -540.5 ps), hold +26.5 ps   16 min
                       at SS and +19.7 ps at FF, 0 congestion markers (as in r33)
detailed route         violations after each pass 21636 5596 4761 229 7 2 1 1 0, as in    74 min
                       r33; setup -11.0 ps at SS, hold +15.0 ps at FF, 21 slew pins over
ECO                    two rounds, each a full reroute to 0 violations (below)            138 min
finish, views,         GDS, views, picture, ``signoff`` and our own checks                33 min
sign-off
=====================  =================================================================  ===========

ECO
---

.. code-block:: text

   before:         slow: setup WNS -11.0 TNS -27.5 hold WNS 26.8 ps  fast: hold WNS 15.0 ps  slew pins over 21
   after round 1:  slow: setup WNS 16.3 TNS 0.0 hold WNS 8.0 ps   fast: hold WNS -3.2 ps  slew pins over 0
   eco: 2 clock pins of clkleaf_45528_2_leaf_0 over 70.0 ps; clkleaf_45528_2_leaf_0 sized from
        BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, worst slew 49.5 ps
   after round 2:  slow: setup WNS 16.7 TNS 0.0 hold WNS 26.3 ps  fast: hold WNS 6.8 ps  slew pins over 0
   rounds 2, nets rerouted 1513, instances added -850 (fillers included), clock drivers sized 1,
   clock buffers 0, split buffers 0, detailed route violations 0

Both rounds gave r33's figures line for line.

Sign-off and own checks
-----------------------

The make's ``signoff`` ended ``SIGNOFF PASS veu_slice: 30 passed; not applicable: lock, frozen,
antenna, levels`` (``runs/r34_signoff.txt``). ``rebuilt`` passed: the LEF abstract and the Liberty
views at SS, TT and FF that the run wrote are byte for byte the ones committed in ``views/``.
``record`` passed too: the run's figures equal those that ``runs/signoff.csv`` holds from r33, so
that file was not renewed. The routed picture that the run drew is byte for byte r33's, and the
bypass report of the finish step is line for line r33's (``runs/r33_bypass_ss.txt``).

After the make ended, ``signoff run signoff/veu_slice.toml --release -j 14`` on the same build and
clone (its own ``--out``) ended ``SIGNOFF PASS veu_slice: 30 passed; not applicable: lock, frozen,
antenna, levels`` with the release bars applied (03:44 to 04:02).

Sign-off figures: setup +16.7 ps at SS, +226.6 ps at TT, +296.7 ps at FF in func; hold +6.8 ps at
FF, +17.8 ps at TT, +26.3 ps at SS; shift setup +879.4 ps at SS; port skew 10.6 ps; IR drop 0.775%
(worst rail); 35.0 mW at TT on the workload case; 0 DRC and router violations; 50,159 placed cells,
7,546.5 um2 of cells; mutants 100%, control mutants 100%, lines and branches 100%.

The make's own checks on the final database: ``scan_shift`` PASS (8 chains of 610 flops on
``clk`` and one of 73 on ``ring_clk``), ``xprop_reset`` PASS, ``bypass_group`` PASS (768
startpoints, 448 endpoints) and ``measure_targets`` PASS:

.. code-block:: text

   SLVT share of cells        1.49% (749 of 50159)                           at most 35%            ok
   clk insertion, SS          321.3 to 366.2 ps                              none stated            --
   clk skew, SS               44.9 ps                                        at most 60.0 ps        ok
   clk insertion, FF          197.6 to 233.8 ps                              none stated            --
   clk skew, FF               36.2 ps                                        none stated            --
   pin sides                  0 of 451 off their edge                        0                      ok
   measure_targets: PASS

=========================  ============  ============
Figure                     r33           r34
=========================  ============  ============
commit of the flow         c3f27b2       b901a37
commit of the views        582ba43       b901a37
make's signoff             FAIL          PASS
                           (rebuilt)
clk spread at SS, final    44.9 ps       44.9 ps
setup at SS (sign-off)     +16.7 ps      +16.7 ps
hold at FF (sign-off)      +6.8 ps       +6.8 ps
total runtime              5 h 44 min    5 h 6 min
=========================  ============  ============

====
Runs
====

Every run that decided something is listed here, failed ones too. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV derates, the SRAM derates, 35 ps setup uncertainty, scan flops and
clock gates in. Hold is at the fast corner. Slack before the clock tree is with ideal clocks.
Area is standard-cell area without the SRAMs (4 x 702.2 um2).

.. csv-table::
   :file: runs.csv
   :header-rows: 1

History
=======

The notes below follow the closing runs to the sign-off of release 1.3, newest first. Runs r11 and
r12 used the RTL of commit 70aba9e, r13 to r21 that of 0e62c94, r22 to r38 that of ae540ba and r40
that of 2983c50.

Closing runs
------------

- Run r40 laid out the RTL of release 1.3 (commit 2983c50, the mended reset handshake with the
  NaN change of 1.2) again from synthesis, with the shift-mode SDC of be99d6b, and closed in one ECO
  round at +11.1 ps setup at SS and +5.2 ps hold at FF. ``make signoff THREADS=14`` at 5ac1953 on
  that build ended ``SIGNOFF PASS veu_slice: 29 passed`` with ``--record``, our own checks passed,
  and ``signoff run --release`` ended ``SIGNOFF PASS veu_slice: 30 passed``
  (``r40_release_1_3.rst``, ``r40_signoff.txt``, ``r40_bypass_ss.txt``). Run r39, a rebuild of 1.1
  and 1.2 at a6785e3 as the start of an ECO, was stopped in placement when the release went to a
  new layout.
- Run r38 repeated r37 on a new machine, at commit eed8d3f, in 3 h 28 min with the same figures
  at every stage, and then ran ``signoff run --release`` on that build for both configurations:
  ``SIGNOFF PASS veu_slice: 30 passed`` and ``SIGNOFF PASS veu_slice_eco: 31 passed``
  (``r38_second_machine.rst``). It was the first release run on a 1.2 database.
- Run r37, a ``make signoff THREADS=14`` from a clean checkout of commit cc08be0 alone on the
  machine, rebuilt 1.1 stage for stage as r34 (views and picture byte for byte) and the 1.2 ECO on
  its own final database as r35 (24 cells, 196 nets rerouted). Both ``signoff`` runs ended
  ``SIGNOFF PASS`` with ``--record`` (``r37_clean_release.rst``), and our own checks passed on both
  databases. It took 6 h 48 min. Run r36, the same at 3bb9e5a, was stopped by the out-of-memory
  killer in its detailed route while ECO trials ran beside it.
- Run r34, a ``make signoff THREADS=14`` from a clean checkout of commit b901a37 in an empty build
  folder, rebuilt every stage from that one commit. Its ``signoff`` ended
  ``SIGNOFF PASS veu_slice: 30 passed`` (``r34_signoff.txt``), ``rebuilt`` included, so the abstract
  and the three Liberty views it wrote are byte for byte the ones committed in ``views/``. Our own checks passed on its
  final database: scan shift, unknowns after reset, the bypass group and
  ``scripts/measure_targets``, which found the ``clk`` spread at 44.9 ps at SS against the
  specification's 60 ps. Every stage gave run r33's figures line for line. Run r33 had been built at
  c3f27b2 and failed only ``rebuilt``, since the views committed then were r32's, and r33's views
  were committed at 582ba43.
- Run r33 differs from r32 in one step of the ECO. A clock pin over its slew limit is now fixed by
  sizing up its leaf's driver (here one ``BUFx2`` to ``BUFx3``), where r32 put a clock buffer in
  front of the register and so made it the latest register by 26 ps (69.6 ps of spread). Setup at SS
  moved from +1.6 to +16.7 ps, hold at FF from +8.0 to +6.8 ps. The routed picture of the README is
  r33's, and r34 drew it again byte for byte.
- Run r32, a ``make signoff`` from a clean checkout of commit 6939173 with the ``clk`` tree balanced
  by cell size and threshold voltage and its upper nets at double spacing, brought the spread to
  31.5 ps at the tree and 43.7 ps on the routed database, but 69.6 ps on the final database after
  the ECO.
- Run r29 built every stage from synthesis to the sign-off in an empty folder at commit 359be21.
  Every sign-off check passed on the design itself: setup +17.0 ps at SS, hold +16.0 ps at FF, no
  pin over the slew or capacitance limit, DRC, LVS, routing, IR drop, gatesim of both netlists,
  equivalence, crossings, mutants, coverage and faults. Its verdict was SIGNOFF FAIL on bookkeeping
  alone, because the views in the clone were r27's (``rebuilt``) and two rows of the list of misses
  had nothing left under them (``slack``, ``electrical``). Run r30 rebuilt release 1.0 (commit
  1b49ee6) from a clean checkout with r29's figures. The bypass group's worst slack at SS was
  +536.1 ps on r29's final database (``r29_bypass_ss.txt``).

Flow changes behind the closing runs
------------------------------------

- The clock gates take ``scan_en`` from the nearest buffered ``scan_en`` net once the tree has
  placed them. In r28 ten SE pins on one long net stayed at 335 ps of slew through two ECO rounds,
  because repair_design judged that net by its wire estimate.
- Hold is repaired to 20 ps from global route on, and the ECO repairs on the extracted route, routes
  the whole block again and repeats once on the extraction of its own reroute. The first round's
  reroute took back about 20 ps of what it had repaired in r28 and r29, and the second round's
  little, so both runs ended with setup and hold met.
- The ``clk`` tree is built by structure (``flow/clock_tree.tcl``) and balanced by cell size and
  threshold voltage (``flow/clock_balance.tcl``). Its registers' insertion at SS spreads over
  44.9 ps on the final databases of r33 and r34. The spread was 69.6 ps in r32, 91.3 ps in r29 and
  164.9 ps with the stock tree of r21.
- The global route has had no overflow before any extra iteration since synthesis buffers are
  removed before placement (r26), and the detailed route takes 24 to 29 minutes at 14 threads (r21:
  3 hours 45 minutes).
- The RTL was frozen at commit 0e62c94, and the pipelined reset (commit ae540ba) is the one change
  since, for r21's worst setup path. The specification gives the outline at freeze and the reason in
  its section RTL freeze.

Mutants and proofs that found defects
-------------------------------------

Second-draw mutants and formal miters found two defects, which are now caught. One is
``entry_live[0]`` stuck at 1 in the FMA port's write select. The ``bypass`` case now writes every
register while FMA C1 holds an older result. The other is a reset pipeline whose execution band
leaves a one-cycle reset a cycle early. The ``reset`` case resets for one, two and four cycles with
flagged ops in flight, ``formal/reset_flags.ys`` proves that no flag survives a core reset, and
sign-off's faults check replays the defect as ``tests/faults/reset_execute_early.patch``.

Layout pictures
---------------

Up to release 1.1 the README also showed the placed slice of run r09, 67.8 um by 271.1 um of core,
with the control band at the top, the two lanes' execution logic in the middle and the four SRAMs
at the bottom against the long edges. That picture is kept in the repository's history (commit
f97c6fa).

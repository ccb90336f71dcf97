=====================================
r19: make signoff on the r17 route
=====================================

``make signoff THREADS=14`` on commit f53bbda. The build folder had started empty in this series of
runs, on the same scripts up to routing, so make found synthesis to detailed routing up to date by
their checksums (runs r17) and ran the final database, GDS, the views per corner, the whole
``signoff run`` and our own checks. The final database comes from the routed database of r17,
without the ECO (run r18).

Finish, from ``build/flow/reports/9_finish_summary.txt``::

  func slow: setup WNS -33.9 ps, TNS -236.5 ps, hold WNS -11.6 ps
  func fast: setup WNS 169.6 ps, TNS 0.0 ps, hold WNS -24.9 ps
  bypass group at slow: worst slack 405.1 ps

The worst bypass path is in ``runs/r19_bypass_ss.txt``.

Sign-off (signoff 1.6d, ``runs/r19_signoff.txt``): 24 checks found nothing wrong in the design.
Placement, macros, grid, power, IR drop, DRC, LVS, parasitics, corners, the SDC, constrained,
exceptions, gate-level simulation, RTL and netlist equivalence, structure and crossings passed their
own items and failed only on the rows of the list of misses written for r15, under which they found
nothing. Against r15, DRC and LVS are now clean: the V6 markers went with the grid's new cut pitch
and the 1,150 LVS shorts with the finished route. The figures:

- setup -30.0 ps in func at SS, 27 of 10,295 endpoints, worst ``rst_n`` to ``lsu.load_read[1]``
- hold -11.6 ps at SS, -16.0 ps at TT and -24.9 ps at FF (223 endpoints)
- 344 pins over the 0.32 ns slew limit at SS, none at TT or FF
- one clock pin (``issue.ex_fma_op[2]``) at 72.9 ps of slew at TT against 60 ps
- 2 routing markers, the M4 spacing at the stacked SRAMs of r17
- static IR drop 0.701% on VDD and 0.778% on VSS, with the SRAMs at 2 mW each
- 32.8 mW at TT on the workload case
- clock port skew 40.8 ps at SS against 58.1 ps
- no row in ``runs/signoff.csv`` yet

Verdict: SIGNOFF FAIL, with routing, slack, clocks, electrical and record on the list of misses
and the other failures on its stale rows. The list now holds only the five real misses. A second
run with ``--record`` writes the row of ``runs/signoff.csv``.

Our own checks in the same ``make signoff``: the scan shift simulation passed through all 9 chains
of the final netlist (8 on ``clk`` with 609 or 610 flops, 1 on ``ring_clk`` with 73), the four-state
reset simulation passed, and ``scripts/measure_targets`` passed: starting utilization 47.92%,
aspect 4.000 for core and die, SLVT share 0.51% (267 of 52,788 cells), 0 of 451 pins off their
edge, the SRAMs mirrored (MY) on the west and unmirrored (R0) on the east, signal wires on M7 at
most. It measured clk insertion of 301.4 to 479.7 ps at SS (178.3 ps of spread over all registers,
gated ones included) against 40.8 ps of skew at the port registers in sign-off's clocks check.
``make signoff`` exited with status 2 after the sign-off's FAIL.

A second whole run, ``signoff run signoff/veu_slice.toml --record -j 12`` on the same final
database with the new list of misses, wrote the 14 figures of ``runs/signoff.csv``. Its verdict was
SIGNOFF FAIL with 24 checks passed, routing, slack, clocks and electrical open on the list with the
same figures as above, and record failing only on the list's row for the missing record, which was
then removed. With that row gone, the five misses are all on the list.

A third whole run (``signoff run signoff/veu_slice.toml -j 8``) on the same final database, with the
list of misses as committed, ended::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN veu_slice (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

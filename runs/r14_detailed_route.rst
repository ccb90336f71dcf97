=====================================
r14: detailed routing without overflow
=====================================

Detailed routing (``flow/route.tcl``, commit 89f212a, 12 threads) of the r13 global route, which
has no overflow. The router's first three passes each rip up and route the whole die::

  [INFO DRT-0199]   Number of violations = 27283.
  [INFO DRT-0267] cpu time = 05:24:04, elapsed time = 00:28:53, memory = 18347.96 (MB), peak = 20998.52 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 70% with 19510 violations.
      elapsed time = 00:30:50, memory = 22759.34 (MB).

With the first two passes at 29 and about 45 minutes and a third of the same kind to come, the run
was stopped. The first pass left fewer than 60% of the violations of r12 in less than half the
time, so the registered match also eased the detailed route, but the column's cell density still
makes the full passes slow. The route stage now ends after its first pass (commit 0fa756a), the
violations go on the list of misses, and run r15 takes that database through the ECO, the final
views and the whole sign-off.

======================================
r12: detailed routing of the congested column
======================================

Detailed routing (``flow/route.tcl``, commit 0979234, 8 threads) of the r11 global route, which
left 19 units of overflow in the operand-mux band. The first pass took 68 minutes and its last
tenth, through the band, took a third of that::

  [INFO DRT-0199]   Number of violations = 47834.
  [INFO DRT-0267] cpu time = 08:54:11, elapsed time = 01:08:02, memory = 19615.45 (MB), peak = 21392.16 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 10% with 47834 violations.
      elapsed time = 00:08:49, memory = 21985.48 (MB).

At that rate the first repair pass alone would have taken about 90 minutes, with many more to
follow, and the run was stopped. A second run with the router held to ``-droute_end_iter 1``
(commit 827ccaf, 12 threads) repeated the first pass in 50 minutes and then started the first
repair pass too, since the limit counts that pass. It was stopped when run r13 showed the cause.

Diagnosis: the congestion and most of the setup misses of r11 came from one signal that crosses
the column twice each cycle (the drain stores' re-injection match, decoded from the restore count
at the top, needed by the load chain at the bottom and by the scoreboard at the top). No routed
database was kept from r12.

===============================
r08: placement density at 0.52
===============================

r07 showed the overflow packed between y = 140 and 200 um. With the placement density lowered from
0.62 to 0.52 and nothing else changed::

  slow: setup WNS 2.8 ps, TNS 0.0 ps, hold WNS 8.7 ps
  fast: setup WNS 98.9 ps, TNS 0.0 ps, hold WNS -10.9 ps
  bypass group at slow: worst slack 496.2 ps
  cells 47425 (taps left out), SLVT 73 (0.2%), cell area 6492.1 um2

A global route of this placement (before the tree) with no extra iterations::

  Total    2404713   957853   39.83%    34 / 38 / 34530

The overflow fell by a third but stayed in the same band (6,918 markers, 6,867 of them between
y = 140 and 200 um). The picture still showed the top of the column nearly empty. We had set the
density against the 48% utilization, which counts the SRAMs, while the standard cells fill only
about 42% of the core outside them. So 0.52 was still above the cells' real share.

The next run sets the density to 0.46 and turns on routability-driven global placement, which
inflates cells where the placer's own estimate of wire demand is high. Its clock tree stage was
stopped, since the route could not pass on this placement.

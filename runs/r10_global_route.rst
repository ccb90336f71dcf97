=============================
r10: global route of r09
=============================

Global routing of the r09 tree with M3 kept at 0.20 and 30 extra iterations, overflow allowed to
pass to the detailed router::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2        321474   194340   60.45%      1 /  0 /  1
  M3        575581   367384   63.83%      0 /  0 /  0
  M4        430911   215976   50.12%      1 /  0 /  8
  M5        450298   200224   44.46%      1 /  1 /  3
  M6        351613    90597   25.77%      1 /  0 /  6
  M7        356244    97589   27.39%      0 /  1 /  1
  Total    2486121  1166110   46.90%      4 /  2 / 19
  global route: 2 congestion markers

The column routes globally now, with 19 units of overflow left in two places. The extra iterations
took 25 minutes.

Timing on global-route parasitics is far worse than the placement estimate::

  slow: setup WNS -207.5 TNS -14585.9 hold WNS -33.5 ps
  fast: setup WNS -9.4 TNS -11.8 hold WNS -58.4 ps

The congested band forces detours, and the estimate after the tree had no detours. The paths were
not read. Setup and hold repair on the routed database is the job of the ECO stage.

``repair_design`` then found 475 slew violations on global-route parasitics and fixed them, but the
incremental global route that follows it stopped the stage::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  Error: route.tcl, 68 GRT-0116

The first global route allowed its overflow to pass to the detailed router and the incremental pass
did not. The incremental pass now has the same policy. Detailed routing did not start, so there
are no routed figures yet.

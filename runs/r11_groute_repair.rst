==========================================
r11: timing repair on global-route parasitics
==========================================

The global route stage (``flow/groute.tcl``, commit 249c423) ran the route of r10 again, then
``repair_design``, then ``repair_timing -setup -hold`` between incremental pairs, as the stock flow
does. The global route and ``repair_design`` gave the same figures as r10::

  [INFO GRT-0303] Global routing runtime = 00:25:12
  global route:  slow: setup WNS -207.5 TNS -14585.9 hold WNS -33.5 ps  fast: setup WNS -9.4 TNS -11.8 hold WNS -58.4 ps
  [INFO RSZ-0034] Found 475 slew violations.
  [INFO RSZ-0038] Inserted 982 buffers in 475 nets.
  after repair_design:  slow: setup WNS -273.9 TNS -33315.1 hold WNS -37.3 ps  fast: setup WNS 1.6 TNS 0.0 hold WNS -62.1 ps

``repair_timing`` then printed its first line and nothing more in 25 minutes::

  [INFO RSZ-0094] Found 252 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -273.921 |    -2886.1 |   -33315.1 |    252 | scoreboard.read_select\[71\]$_DFF_P_/D

Each move reroutes the changed nets globally in a congested column, and the stage was stopped.
The global route stage now ends after ``repair_design`` (commit 0979234), and setup and hold are
repaired on extracted parasitics in the ECO stage. A copy of the same stage without
``repair_timing``, run beside it from the same clock-tree database, wrote the database that the
detailed route of r12 starts from.

The worst path after ``repair_design`` runs from ``interrupt.restore_count[1]`` at the top of the
column to ``scoreboard.read_select[71]``, also at the top, through an AND gate that placement put at
y = 77.5 um near the LSU. The gate combines two match signals of the load drain store, both made at
the top, and drives five loads at y = 238 to 240 um and one at 76 um, so the signal crosses about
370 um of the column in one cycle::

  184.72  851.68 v wire532/Y (BUFx16f_ASAP7_75t_R)
   54.65  906.33 v _67128_/Y (AND2x6_ASAP7_75t_SL)
  262.80 1169.12 v _73545_/Y (AO21x2_ASAP7_75t_SL)
  ...
        -273.92   slack (VIOLATED)

The placement estimate after the tree had this path at +3.5 ps, so timing-driven placement did not
weigh it.

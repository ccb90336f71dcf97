r26: synthesis buffers scattered the select nets; removed before placement
==========================================================================

Class: routing (congestion). RTL commit ae540ba, flow commit bdce7f5 with the changes named
below, each in a scratch build folder from the same synthesized netlist (46,737 cells). Each
variant ran the scan, placement and tree stages at 4, 7 or 14 threads, then one global route with
``-congestion_iterations 0 -allow_congestion`` on the tree database, as in r23 to r25.

Lane fences first
-----------------

Lane i of every source reaches only lane i of every operand, and in r23 the placer had put both
register files in the west half. Three variants fenced each lane into its half of the column
during the scan stage's global placement. A register belongs to a lane by name (the lane's units,
and bit k of a drain or DMA word), and a gate belongs to a lane when every register it drives
does; 17,000 to 19,400 cells per lane, about 8,200 shared. The fences (odb regions and groups)
were taken away before repair.

=======================================================  ====================  ================
Placement                                                Overflow before       Rows with most
                                                         iterations (H + V)    overflow (y, um)
=======================================================  ====================  ================
free placement, committed flow (run r23)                 7,935 + 16,400        140 to 220
A: each lane fenced into its half, beside the SRAMs      41 + 63,081           100 to 180
C1: each lane fenced into its half over the full height  0 + 44,509            140 to 220
C2: fenced rough placement, then a free one from it      722 + 5,561           145 to 160
=======================================================  ====================  ================

The placer counts a region by its bounding box and took the lanes' free area as 4,197 um2 for
2,982 um2 of cells, so it raised their density target from 0.46 to 0.72 (A) and 0.62 (C1):

.. code-block:: text

   [WARNING GPL-0302] Target density 0.4600 is too low for the available free area.
   Automatically adjusting to uniform density 0.7200.

Packed that tightly, the fenced lanes overflowed far more than the free placement. C2 let a
second global placement (``-skip_initial_place``) spread the fenced result at 0.46. Its lanes
stayed in their halves (83 to 99% of each lane's registers), the global route of the groute stage
converged in 13 of its 30 iterations (0 overflow, 696,982 um, setup +28.3 ps at SS, hold +10.0 ps
after repair), but 6,283 overflows before the iterations were still twice r21's.

The cause
---------

In C2 the overflow lay in one row of cells (y 145 to 160) whose cell density (0.38 to 0.41) and
pin count were no higher than elsewhere, so the wires through it came from elsewhere. Of the
3,786 nets named in that row's markers, 2,227 were driven by BUFx2 cells from synthesis, with
about ten pins each and a mean vertical span of 40 um. They are the buffer trees that synthesis
built on the scoreboard's select registers and the chain and file outputs. A select of 64
loads, both lanes, was split into groups of ten by netlist order:

.. code-block:: text

   net _13859_  driver _51590_ BUFx2  input scoreboard.read_select[48]  loads BUFx2 BUFx3 OAI22x1 (10)

The synthesized netlist holds 6,434 of them (r21's 6,314), 14% of its cells. The flow never took
them out: the stock flow's ``remove_buffers`` sits in its global placement step, which this flow
replaces. Each buffer was placed between loads that lay anywhere in the column.

The fix, and what it gave
-------------------------

The scan stage now removes the synthesis buffers before its global placement
(``[INFO RSZ-0026] Removed 6453 buffers.``), and the placement stage's ``repair_design`` buffers
the nets by their placed loads.

=======================================================  ====================  ================
Placement                                                Overflow before       Setup at SS,
                                                         iterations (H + V)    before repair
=======================================================  ====================  ================
V1: synthesis buffers removed, free placement            66 + 18               -15.8 ps
V2: synthesis buffers removed, C2's fenced placement     30 + 5                -36.3 ps
r21 (RTL 0e62c94), for comparison                        249 + 2,602           -
=======================================================  ====================  ================

V1 placed with setup +22.0 ps and the bypass group at +596.8 ps, and after the tree setup +23.2
ps and hold +22.9 ps at SS and +9.8 ps at FF. Total routing demand before the iterations fell from
1,174,651 (C1) and 972,586 (C2) to 820,475. The fences add nothing that V1 needs, and V2's
placement read 20 ps worse, so the committed flow takes V1: free placement without synthesis
buffers (commit 8307828). The fences were not committed.

A second finding
----------------

The placement stage ran ``global_placement -timing_driven -incremental`` on the scan stage's
placement. With every cell placed, the placer returns at once:

.. code-block:: text

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

So in every run so far the scan stage's routability-driven placement, which is not timing
driven, has been the final global placement. The command is gone from the placement stage, which
changes no result.

Not checked here: detailed routing and sign-off of V1, which follow in the closing run; the clk
tree on V1's placement spreads wider than r24's (291.2 to 392.9 ps at SS without derates, 101.7
ps, against 63.8 ps), which is taken up separately.

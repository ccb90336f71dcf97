=====================================
r17: detailed route to the router's end
=====================================

The whole flow from an empty build folder on RTL commit 0e62c94, 12 threads to the clock tree and
14 from global routing on (``make cts`` and ``make route``). Two stage scripts had changed since
r15: the power grid's M6 to M7 via arrays stand at a cut pitch of 0.34 by 0.08 um (sign-off had
marked V6 spacing in them on r15), and detailed routing runs to the router's own end instead of
stopping after its first pass.

Placement and the clock tree repeated r13 to the tenth of a picosecond::

  placed:     slow: setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 8.7 ps ... cells 47233, cell area 6456.1 um2
  clock tree: slow: setup WNS -16.4 ps, TNS -102.7 ps ... fast: hold WNS 3.2 ps; clock buffers 1077

Global routing with the kit's stock derating
--------------------------------------------

A first global route derated every layer at least as much as the kit's stock 0.25 (0.50 on M2,
0.30 on M3 to M5, 0.25 on M6 and M7), to give the detailed router guides it can realise::

  M2 Horizontal 568002 270789 52.33%
  M3 Vertical   750924 514012 31.55%
  ...
  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 29/30
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_lane\[0\].re...

It still had overflow after 29 of its 30 extra iterations and 25 minutes, and was stopped. The
derating went back to the figures of r13 (``flow/routing.tcl``), and the global route repeated r13:
no overflow, setup -34.5 ps (TNS -1273.1 ps) and hold -14.2 ps after ``repair_design``. Its final
usage shows where the wires go::

  Layer  Resource  Demand  Usage (%)
  M2     317407    183812  57.91%
  M3     570971    335505  58.76%
  M4     426102    158090  37.10%
  M5     446595    161829  36.24%
  M6     346930     46992  13.55%
  M7     353122     71912  20.36%

Detailed routing
----------------

The first pass took 23.6 minutes at 14 threads and left 27,276 violations, nearly all on M2 to M4::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    512      0    517      0
  EOL                  0   1197      0    583      0    293      0     74
  Metal Spacing      968    727      0   2160      0    659      0    241
  Short                0   2041    141   1183     16    704     35    399
  eolKeepOut           0   6696      0   1829      0   1522      0    423

The second pass repeated r14 up to the point where r14 was stopped (19,510 violations at 70%).
The router then went on to its own end. Violations left after each pass and the pass's time at
14 threads, from the stage's log (``DRT-0199`` and ``DRT-0267``):

====  ==========  =========
Pass  Violations  Minutes
====  ==========  =========
0     27,276      23.6
1     10,629      47.3
2     9,391       40.7
3     930         27.0
4     189         12.7
5     58          8.9
6     8           16.5
7     4           2.4
8     4           1.4
9     2           12.2
====  ==========  =========

From the tenth pass on, the two violations left stayed through every pass up to the router's last
(the 60th), at a quarter of a minute to a minute and a half each. Detailed routing took 3 h 37 min
(34 h of CPU), and the stage 13,300 s with fill, extraction and reports. The two violations are
the same at both SRAM columns, where one bank's first read-data pin meets the bank below it::

  violation type: Metal Spacing
    srcs: inst:lsu.bank\[0\].sram.memory net:lsu.bank\[1\].sram.read_data\[0\]
    bbox = (17.2360, 44.1600) - (17.2600, 44.2080) on Layer M4
  violation type: Metal Spacing
    srcs: inst:lsu.bank\[2\].sram.memory net:lsu.bank\[3\].sram.read_data\[0\]
    bbox = (51.5900, 44.1600) - (51.6140, 44.2080) on Layer M4

The wire that leaves ``read_data[0]`` of the upper bank on M4 passes within the spacing rule of
the lower bank's M4 obstruction, so the cause lies in the gap between the stacked banks and not in
the router's effort.

From the stage's summary::

  routed, extracted:  slow: setup WNS -19.4 TNS -184.3 hold WNS -11.6 ps  fast: setup WNS 184.0 TNS 0.0 hold WNS -24.9 ps
  bypass group at slow: worst slack 405.1 ps
  global route congestion markers 0
  detailed route violations 2

Setup came out 15.1 ps better than on global-route parasitics. The ECO stage repairs the rest.

The first three passes rip up and route the whole die; from the fourth on the router works only
around the violations left, and the count fell tenfold in one pass. Stopped after its first pass
(r15), the stage had kept the 26,771 violations that the later passes clear.

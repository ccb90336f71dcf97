r28: make signoff from a clean clone with a two-round ECO
=========================================================

Class: hold and slew (electrical). RTL commit ae540ba, flow commit 3c1c95c. ``make signoff
THREADS=14`` in a fresh clone with an empty build folder, every stage at that one commit.

Run r27 ended with hold -0.9 ps at one FF endpoint and ten clock-gate SE pins over the 0.32 ns slew
limit, both left by the ECO's full reroute after repairs that had met them on the first route's
parasitics. Commit 3c1c95c lets the ECO run a second round on the extraction of its own reroute,
repairs hold to 20 ps and slew with a 20% margin, and counts slew and capacitance misses in the
route and ECO summaries.

The stages up to the route repeated r27 exactly (same cells, same slacks, 0 overflow, 0 violations,
routed setup -0.2 ps at SS and hold -1.4 ps at FF), now in 24 minutes for the route stage.

The ECO
-------

.. code-block:: text

   before:         slow: setup WNS -0.2 hold WNS 20.0 ps  fast: hold WNS -1.4 ps  slew pins over 32
   after round 1:  slow: setup WNS 1.9 hold WNS 12.7 ps   fast: hold WNS -2.2 ps  slew pins over 6
   after round 2:  slow: setup WNS 20.5 hold WNS 40.3 ps  fast: hold WNS 16.6 ps  slew pins over 10
   rounds 2, nets rerouted 4702, detailed route violations 0, runtime 3928 s

Round 1 put 203 buffers on 109 nets and resized 92 cells for slew, resized 45 cells and cloned one
for setup, and found 1,863 endpoints under the 20 ps hold margin, for which it added 1,811 hold
buffers. After its reroute one scan path missed hold by 2.2 ps at FF
(``lane[0].results.position[7].chain_data_q[30]`` to ``lane[1].results.prm_p1_q[12]/SI``). A repair
of round 1 had moved the launch flop's functional loads off its QN net (fanout 9 and 20.1 fF before,
2 and 3.8 fF after), which cut the flop's delay into the scan-in pin from 58.7 to 35.6 ps. Round 2
put 29 buffers on 19 nets for slew, resized 23 cells for setup and added 113 hold buffers, and met
setup and hold with 20.5 and 16.6 ps to spare.

The slew misses did not move. Every one of them is a clock gate's SE pin on one scan_en net
(``net4135``, driven by a BUFx24 at (38, 184) um, 51 loads down to y = 122 um). The extracted route
gave the far gates 332 to 335 ps of slew, nearly the same at every corner, so it is the wire and not
the driver. repair_design judges the net by its own wire estimate, which put the same pins at about
250 ps, so it left the net alone in both rounds. The cause lies in the clock tree: each gate is
moved to the centre of its leaves, and its copies take the synthesized gate's SE net, so SE pins
ended up to 60 um from the scan_en buffer that drives them.

Sign-off
--------

The sign-off ended ``SIGNOFF FAIL veu_slice (not signed off): 27 passed; failed: slack, rebuilt;
open: electrical``:

==========  ============================================================================================
Check       Result
==========  ============================================================================================
slack       Every timing item passes: setup +20.5 ps at SS, hold +16.6 ps at FF, +26.4 ps at TT and
            +40.3 ps at SS, in func and in shift. The check failed only on r27's pending row, under
            which nothing fails any more.
electrical  Slew over 0.32 ns at 10 pins at SS and 6 at TT and FF, the SE pins of ``net4135``
            (worst ``lane[0].results.position[10].gate.icg/SE``, 0.3355 ns). Capacitance passes.
rebuilt     The LEF equals r27's. The three Liberty files differ from r27's (area 10,286.6 against
            10,146.8 um2, pin capacitances and constraint values).
record      16 of 16: every figure lies within 2% of r27's.
others      Every other check passes, with DRC, LVS, IR drop (VDD 1.00%), power (34.7 mW at TT),
            gatesim (24 of 24), mutants, coverage and faults (3 of 3) among them.
==========  ============================================================================================

Our own checks in the same run: ``scripts/scan_shift`` and ``scripts/xprop_reset`` passed,
``scripts/bypass_group`` passed (768 startpoints, 448 endpoints, +550.0 ps at SS in the flow), and
``scripts/measure_targets`` failed on the clk spread alone (297.6 to 385.0 ps at SS, 87.4 ps; SLVT
0.88%; utilization 56.76%).

The fix
-------

Commit 359be21 makes each clock gate take scan_en from the buffered scan_en net whose scan flops lie
nearest to it, after the gates are placed. On r28's placement the tree then moved 493 SE pins, and
the worst SE slew estimate fell from 266.8 ps (``net4001``, 99 loads over 65 by 77 um) to 134.3 ps
(``net3946``, 60 loads over 9 by 25 um), with the tree's slacks unchanged. Global route now repairs
hold to 20 ps, so the hold buffers are routed once instead of in the ECO's first round. The ECO also
splits loads that are still over the limit on the extracted route onto a buffer halfway from their
driver. Tried on r28's final database, it put all ten SE pins of ``net4135`` on one BUFx4f at
(26.8, 165.6) um.

==========================  ==============================  ==============================
Figure                      r27 (sign-off)                  r28 (sign-off)
==========================  ==============================  ==============================
setup at SS                 +5.5 ps                         +20.5 ps
hold at FF                  -0.9 ps, 1 endpoint             +16.6 ps
slew pins over at SS        10                              10 (the same net)
clk spread at SS            84.2 ps                         87.4 ps (``measure_targets``)
ECO                         1 round, 52 minutes             2 rounds, 65 minutes
==========================  ==============================  ==============================

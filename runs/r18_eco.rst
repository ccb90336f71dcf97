=====================================
r18: ECO on the r17 route
=====================================

The ECO stage (``flow/eco.tcl`` of commit 984ea70, 14 threads)
on the r17 database, as the first step of ``make signoff``. New since r16: a clock buffer halfway
along the leaf wire of each clock pin over 70 ps of slew at SS, ``repair_design`` with 10% slew and
capacitance margins ahead of ``repair_timing``, and a detailed route that drops the wires of the
nets named by DRT-1231 and starts again. The repairs ran on the extracted parasitics::

  before:  slow: setup WNS -33.9 TNS -236.5 hold WNS -11.6 ps  fast: setup WNS 169.6 TNS 0.0 hold WNS -24.9 ps
  eco: issue.ex_fma_op[2]$_DFF_P_/CLK at 79.9 ps; clock buffer eco_clkbuf_1 at (40.57, 83.97)
  [INFO RSZ-0034] Found 179 slew violations.
  [INFO RSZ-0038] Inserted 226 buffers in 178 nets.
  [INFO RSZ-0094] Found 30 endpoints with setup violations.
      final | ... |    0.206 |  0.0 |  0.0 |  0 | lsu.dma_read\[1\]$_DFF_P_/D
  [INFO RSZ-0046] Found 567 endpoints with hold violations.
      final |  0 |  4 |  0 | +0.7% |  10.013 |  0.000 | lane[1].operands.prm_send[6]$_DFF_P_/SI
  eco round 1: 2289 nets rerouted

The repairs met setup (+0.2 ps) and hold (+10.0 ps) on their own estimate. The setup before the
repair reads 14.5 ps worse here than in the route stage's summary because the port budgets are
measured when the SDC is read, which the ECO does after the parasitics and the route stage before.

The detailed route that followed did not keep the routed wiring. Its track assignment took every
net of the block (294,019 vertical wires, against 286,663 in r17's full route), and a third of the
way into its first pass it counted 1,215,874 violations at 29 GB after 9 minutes::

  [INFO DRT-0184] Done with 294019 vertical wires in 3 frboxes and 211539 horizontal wires in 10 frboxes.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 1215874 violations.

It was stopped. The wires of the 2,289 changed nets had been dropped; the router nonetheless
routed all nets again on top of the wiring that stayed. The cause was not found in this session.
What the log shows: ``global_route -start_incremental`` printed nothing in this fresh session,
``global_route -end_incremental`` ended with ``GRT-0115`` (finished with congestion), and the
detailed router then read over 500,000 guides. The routed database holds a guide for every net (a
count over its first 5,001 nets found all of them with guides), so the global router may have
routed every net again in its incremental pass instead of taking the stored guides. That is a
reading of the log, not a tested cause.

Decision: the final database, the hand-off views and the sign-off come from the routed database of
r17 (``flow/backend.mk``), and the ECO stage remains a target of its own, listed as open. Its
repairs are the measure of what the routed block still needs: 226 buffers for slew, 22 resized cells
for setup and hold buffers for 567 endpoints.

Run r20 found the two causes: the guides that the routed database keeps on every net, and the
extraction in the ECO's own session, which rewrites the routed wires.

==================================================
r21: make signoff from a clean checkout, SRAM gap
==================================================

The whole flow from a fresh clone in an empty build folder, 14 threads, on RTL commit 0e62c94.
Since r17 the floorplan leaves a gap between the two SRAMs of a column, so that the upper bank's
``read_data[0]`` wire no longer passes 48 nm above the lower bank's M4 obstruction, where r17 kept
its 2 markers through 60 passes.

First attempt: a gap of 0.54 um
===============================

Clone of commit bf2c4ec. Synthesis to global routing ran, and the first pass of the detailed router
stopped 3.5 minutes in::

  [ERROR DRT-0255] Maze Route cannot find path of net lsu.bank\[3\].sram.read_data\[22\] in worker of routeBox ( 47880 47880 ) ( 51870 51870 ).
  Error: route.tcl, 52 DRT-0255

Every net named was on a pin of an upper bank (``lsu.bank[1]`` or ``lsu.bank[3]``). The SRAM pins
are on M4, whose tracks repeat every 48 nm, and 0.54 um is 11.25 tracks: the upper banks' pins sat a
quarter track away from where the lower banks' pins sit. The gap became 0.576 um, 12 tracks
(commit f7b302c), and the floorplan check now requires it. Run on r17's placed database, which has
the banks flush, that check fails on the two upper banks::

  FAIL  lsu.bank\[1\].sram.memory stacked from the bottom of the core, 0.54 um between the banks of a column
  FAIL  lsu.bank\[3\].sram.memory stacked from the bottom of the core, 0.54 um between the banks of a column

(The message printed the gap of the settings then in force.)

Second attempt: 0.576 um
========================

A new clone of commit f7b302c ran ``make route THREADS=14`` from 20:04 to 00:28. For the
hand-off and sign-off the clone was brought to commit 7315eae, whose changes since f7b302c touch
only the ECO script, the finish stage (which reads the routed database again) and the records,
so make found synthesis to routing up to date and ran ``make signoff THREADS=14`` from there.

===========================  =============  ==============  ==================
stage                        setup WNS, SS  hold WNS, FF    r17
===========================  =============  ==============  ==================
placed                       +3.7 ps        -11.7 ps        +5.7 / -11.3 ps
clock tree                   +0.9 ps        -52.7 ps        -16.4 / +3.2 ps
global route                 -67.7 ps       -49.9 ps        -34.5 / -13.6 ps
routed, extracted            -28.8 ps       -74.3 ps        -19.4 / -24.9 ps
===========================  =============  ==============  ==================

Placement took 47,199 cells (r17: 47,233) and 6,450.6 um2. The detailed router reached 0
violations at its tenth pass:

=====  ===========  ========
pass   violations   minutes
=====  ===========  ========
0      28,434       31
1      10,310       53
2      10,805       55
3      1,119        27
4      273          11
5      69           7
6      22           16
7      11           10
8      11           8
9      0            9
=====  ===========  ========

The stage took 13,808 s (3 h 50 min), 3 h 45 min of it in the detailed router, with a peak of
24.8 GB.

Hold after the clock tree
-------------------------

The clock tree stage's hold repair stopped at -52.8 ps at FF with 35 buffers (r17: +2.7 ps with
12)::

      final |       1 |      35 |            0 |    +3.3% | -52.820 | -895.218 | ring.config_status.flags[1]$_SDFF_PN0_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst path there is a scan path from ``ring.config_status.status_word[11]`` to the SI pin of
``ring.config_status.cfg_scale[0]``. Its capture clock passes ``clkbuf_leaf_2_clk_regs`` with
82.8 ps of delay at FF, against 11 to 28 ps for the other buffers on either path, so the capture
flop is clocked about 100 ps after the launch flop. That leaf buffer drives a cluster which the
tree builder spread wide. The worst routed hold path (-74.3 ps at FF, ``chain_data_q[6]`` of lane 0
to ``lane[0].bank.entry[3].entry_q[22]``) is another case of the same kind: its launch clock arrives
at 179.4 ps and its capture clock at 286.9 ps, after four of the tree builder's balancing buffers
(``delaybuf_9_clk`` to ``delaybuf_6_clk``), the first of them with 75.9 ps. Both were read from the
reports and not repaired in this run; the ECO (run r20) is not in the chain.

Hand-off and sign-off
=====================

Finish, from ``build/flow/reports/9_finish_summary.txt``, with the SDC read after the parasitics::

  func slow: setup WNS -40.2 ps, TNS -436.6 ps, hold WNS -88.8 ps
  func fast: setup WNS 148.7 ps, TNS 0.0 ps, hold WNS -74.3 ps
  bypass group at slow: worst slack 384.6 ps

The worst bypass path is in ``runs/r21_bypass_ss.txt``, the sign-off's check lines in
``runs/r21_signoff.txt``. The sign-off ran from 00:28 to 00:52 (signoff 1.6d, ``-j 14``) and ended
SIGNOFF FAIL with 23 checks passed. Placement, macros, grid, power, IR drop, DRC, LVS, parasitics,
corners, the SDC, constrained, exceptions, gate-level simulation, equivalence, structure, crossings
and the function checks passed.

- routing: clean. It failed only on its row in the list of misses, under which it found nothing,
  so the M4 markers of r17 are gone with the gap. The row was removed.
- slack: setup -48.2 ps in func at SS (52 of 10,295 endpoints, worst ``rst_n`` to
  ``lsu.access_enable[1]``), hold -88.8 ps at SS, -77.9 ps at TT and -74.3 ps at FF (210, 431 and
  717 endpoints)
- electrical: 478 pins over the 0.32 ns slew limit at SS and 5 at TT
- clocks: the clock slew pin of r17 passes; clock skew at the ``clk`` port registers is 59.7 ps at SS
  against 58.1 ps, 34 of 716 port registers over
- record: hold slack moved from the recorded -24.9 ps to -88.8 ps, beyond the tolerance
- static IR drop 0.765% on VDD and 0.776% on VSS, 32.8 mW at TT on the workload case

Our own checks in the same ``make signoff`` passed: the scan shift simulation through all 9 chains
of the final netlist (8 on ``clk`` with 609 or 610 flops, 1 on ``ring_clk`` with 73), the four-state
reset simulation, and ``scripts/measure_targets`` (starting utilization 47.92%, aspect 4.000, SLVT
0.49% of 52,814 cells, 0 of 451 pins off their edge, SRAM orientations, signal wires on M7 at most).
It measured clk insertion of 300.6 to 465.5 ps at SS, a spread of 164.9 ps over all registers.
``make signoff`` exited with status 2.

With the routing row removed from the list of misses and the other three rows rewritten with these
figures, a second whole run on the same final database (``signoff run signoff/veu_slice.toml
--record -j 14``, commit 0723b22, 01:04 to 01:20) wrote the 14 figures of ``runs/signoff.csv`` and
ended::

  PASS  routing      6 of 6 items passed, 903 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN veu_slice (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What was not done: the ECO on this route, a diagnosis of the port skew, and a repair of the clock
tree's hold. A run in which one ``make signoff`` goes through every stage at one commit has not
been made; here the route came from commit f7b302c and everything after it from 7315eae.

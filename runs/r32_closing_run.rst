r32: closing run with the balanced clk tree and the double-spacing rule
=======================================================================

Class: clock tree (spread), and the closing run of every stage. RTL commit ae540ba, commit 6939173
(flow as of d943a26). ``make signoff THREADS=14`` in a fresh clone with an empty build folder, on a
machine whose cores ran the stages about 2.2 times slower than the one of runs r29 to r31 (AMD EPYC
at 2.0 GHz; the detailed route's first pass took 17.6 minutes).

Stages
------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis to           as in r29 to r31 (44,350 placed cells, setup +22.0 ps at SS,       20 min
placement              hold -10.1 ps at FF before the tree)
clock tree             as in r31 (late arrivals at SS with derates 339.1 to 399.8 ps      35 min
                       before balancing, 31.5 ps of spread after); setup +20.0 ps, hold
                       +15.8 ps at SS and +10.0 ps at FF; 978 clock buffers, 50,294
                       instances
global route           no congestion marker; setup -30.6 ps before repair and -30.5 ps    22 min
                       after at SS (TNS -540.5 ps), hold +26.5 ps at SS and +19.7 ps at
                       FF on global-route parasitics
detailed route         0 violations after pass 8; routed and extracted: setup -11.0 ps    80 min
                       at SS (TNS -27.5 ps), hold +26.8 ps at SS and +15.0 ps at FF, 21
                       slew pins over
=====================  =================================================================  ===========

The detailed route converged as r30's did, with the upper clk tree at double spacing and default
width (r31, at double width as well, stopped with 286 violations after pass 5):

.. code-block:: text

   pass          0       1      2     3     4     5     6     7     8
   r30       20745    5300   4719   188     6     1
   r32       21636    5596   4761   229     7     2     1     1     0

``scripts/measure_targets`` on the routed database ``7_route.odb`` with its extraction, before the
ECO (run beside the ECO, one thread):

.. code-block:: text

   clk insertion, SS          320.8 to 364.5 ps                              none stated            --
   clk skew, SS               43.7 ps                                        at most 60.0 ps        ok
   clk insertion, FF          197.4 to 234.2 ps                              none stated            --
   clk skew, FF               36.8 ps                                        none stated            --
   SLVT share of cells        1.16% (574 of 49632)                           at most 35%            ok

r30's final database read 91.3 ps in the same measurement. On r32's tree stage (``6_cts.odb``, placement
estimate) the same script read 31.5 ps (343.3 to 374.7 ps, as on r31's), so routing added 12.2 ps here, against about 17 ps of late arrival
alone in r30, most of it in the trunk.

ECO and sign-off
----------------

.. code-block:: text

   before:         slow: setup WNS -11.0 hold WNS 26.8 ps  fast: hold WNS 15.0 ps  slew pins over 21
   after round 1:  slow: setup WNS 16.3 hold WNS 8.0 ps   fast: hold WNS -3.2 ps  slew pins over 0
   after round 2:  slow: setup WNS 1.6 hold WNS 26.2 ps   fast: hold WNS 8.0 ps   slew pins over 0
   rounds 2, nets rerouted 1513, clock buffers 1, split buffers 0, detailed route violations 0

The ECO took about 3 hours on this machine (r29: 67 minutes). Both reroutes ended with 0
violations. Round 2 put one clock buffer (``eco_clkbuf_1``, BUFx12f) halfway on the leaf of
``lane[1].results.position[4].chain_data_q[17]``, whose clock pin was at 70.1 ps of slew on the
extraction of round 1's reroute (68.1 ps on the route stage's own extraction). The ECO log prints
that line after round 1's extraction and before round 2's repairs; an earlier version of this record
named round 1.

``signoff`` ended ``SIGNOFF FAIL veu_slice (not signed off): 29 passed; failed: rebuilt``
(``runs/r32_signoff.txt``): the committed views were r29's, as expected for the first run of a new
tree. Setup +1.6 ps at SS, hold +8.0 ps at FF, 0 routing and DRC violations, 35.0 mW at TT on the
workload case, 50,160 placed cells and 7,546.7 um2 of cells. ``scan_shift``, ``xprop_reset`` and
``bypass_group`` passed. ``scripts/measure_targets`` on the final database failed on the clk spread:

.. code-block:: text

   clk insertion, SS          321.5 to 391.1 ps                              none stated            --
   clk skew, SS               69.6 ps                                        at most 60.0 ps        FAIL
   clk insertion, FF          197.6 to 242.2 ps                              none stated            --
   clk skew, FF               44.7 ps                                        none stated            --

The earliest register moved by 0.7 ps from the route and the latest by 26.6 ps (364.5 to 391.1 ps),
so the ECO, not the tree or the route, made the miss. A session on the final database with its
extraction (no derates, late rising arrivals at SS, after the run) named the latest register: it is
``lane[1].results.position[4].chain_data_q[17]``, at 391.1 ps, the one register behind the ECO's
clock buffer. The next latest is at 365.3 ps, so without that buffer's delay the other registers
span about 44 ps. The clock-slew split of the ECO (a buffer halfway on the leaf of a clock pin over
70 ps at SS) therefore has to keep the register's arrival, for example by sizing the leaf's driver
or by balancing the split branch against its siblings, before the next closing run. The views of this run were copied into ``views/``
(``make update-views``) so that the next clean run's rebuilt check compares with them.

r33: closing run with the leaf driver sized for clock slew
==========================================================

Class: clock tree (spread after the ECO), and the closing run of every stage. RTL commit ae540ba,
commit c3f27b2. ``make signoff THREADS=14`` in a fresh clone with an empty build folder, on the
same machine as r32 (AMD EPYC at 2.0 GHz).

Cause and fix
-------------

Run r32's tree read 31.5 ps of clk spread and its route 43.7 ps, but its final database 69.6 ps.
The latest register, ``lane[1].results.position[4].chain_data_q[17]``, sat behind the clock buffer
that the ECO's second round put halfway on its leaf for 70.1 ps of clock slew at SS, against the
ECO's own limit of 70 ps. Its leaf is driven by a ``BUFx2_ASAP7_75t_SL`` that the tree's balancing
had chosen. In a session on r32's routed database, ``BUFx3_ASAP7_75t_SL`` in its place took that
pin from 68.1 to 48.2 ps and its arrival from 379.1 to 370.5 ps, with the net's extracted
parasitics kept.

``flow/eco.tcl`` now sizes up the driver of a leaf with a slow clock pin, to the smallest size of
the same function and threshold voltage (the sizes that the tree's balancing chooses from) that
brings every pin it drives, and its own input, within the limit. A clock buffer splits the wire only
where the largest size fails. Nothing else changed from r32's commit, so every stage up to the
route repeated r32's exactly (the same DEF of ``7_route``, the same violations in each pass of the
detailed route).

Stages
------

=====================  =================================================================  ===========
Stage                  Figures                                                            Runtime
=====================  =================================================================  ===========
synthesis to           as in r32 (44,350 placed cells, 213 SLVT, 6,783.2 um2)             19 min
placement
clock tree             as in r32 (31.5 ps of clk spread after balancing); 978 clock       35 min
                       buffers, 50,294 instances
global route           as in r32: setup -30.5 ps at SS after repair (TNS -540.5 ps),      21 min
                       hold +26.5 ps at SS and +19.7 ps at FF
detailed route         as in r32: 0 violations after pass 8 (21,636 after pass 0); the    78 min
                       same DEF as r32's; setup -11.0 ps at SS, hold +15.0 ps at FF
ECO                    two rounds, each a full reroute to 0 violations (below)            160 min
=====================  =================================================================  ===========

ECO and sign-off
----------------

.. code-block:: text

   before:         slow: setup WNS -11.0 hold WNS 26.8 ps  fast: hold WNS 15.0 ps  slew pins over 21
   after round 1:  slow: setup WNS 16.3 hold WNS 8.0 ps   fast: hold WNS -3.2 ps  slew pins over 0
   eco: 2 clock pins of clkleaf_45528_2_leaf_0 over 70.0 ps; clkleaf_45528_2_leaf_0 sized from
        BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, worst slew 49.5 ps
   after round 2:  slow: setup WNS 16.7 hold WNS 26.3 ps  fast: hold WNS 6.8 ps   slew pins over 0
   rounds 2, nets rerouted 1513, clock drivers sized 1, clock buffers 0, split buffers 0

Round 1 repeated r32's exactly. In round 2 the leaf that r32 had split was sized instead, and the
round's hold repair then cost setup nothing (r32 ended round 2 at +1.6 ps).

``scripts/measure_targets`` on the ECO's database ``8_eco.odb`` with its extraction (run beside the
flow, one thread):

.. code-block:: text

   clk insertion, SS          321.3 to 366.2 ps                              none stated            --
   clk skew, SS               44.9 ps                                        at most 60.0 ps        ok
   clk insertion, FF          197.6 to 233.8 ps                              none stated            --
   clk skew, FF               36.2 ps                                        none stated            --

The make's ``signoff`` at commit c3f27b2 ended ``SIGNOFF FAIL veu_slice (not signed off): 29 passed;
failed: rebuilt``, as expected: the committed views were r32's, and the second ECO round had changed
input pin capacitances and hold constraints of the Liberty views by more than 1% (for example
``bnd_ld_valid`` at 1.7125 against 1.6436 fF at SS). The abstract was equal. Every other check passed:
setup +16.7 ps at SS, hold +6.8 ps at FF, no slew or capacitance miss (worst slew 0.2612 ns at SS
against 0.32 ns), IR drop 0.73% on VDD and 0.775% on VSS, 35.0 mW at TT on the workload case, 0 DRC and
router violations, 50,159 placed cells and 7,546.5 um2 of cells. ``scan_shift``, ``xprop_reset``,
``measure_targets`` and ``bypass_group`` passed on the final database:

.. code-block:: text

   SLVT share of cells        1.49% (749 of 50159)                           at most 35%            ok
   clk insertion, SS          321.3 to 366.2 ps                              none stated            --
   clk skew, SS               44.9 ps                                        at most 60.0 ps        ok
   clk insertion, FF          197.6 to 233.8 ps                              none stated            --
   clk skew, FF               36.2 ps                                        none stated            --
   measure_targets: PASS

The bypass group's worst slack at SS on the final database is +534.8 ps, with 768 startpoints and
448 endpoints (``runs/r33_bypass_ss.txt``).

r33's views were then committed (commit 582ba43, which differs from c3f27b2 in ``views/``, in records and in a
proof with its own make target, none of which the flow reads), and ``signoff run signoff/veu_slice.toml -j 14 --record`` was run again at that commit on
the same build folder, which no flow input had changed: SIGNOFF PASS veu_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record (``runs/r33_signoff.txt``). The
``--record`` run renewed ``runs/signoff.csv``.

=========================  ============  ============
Figure                     r32           r33
=========================  ============  ============
clk spread at SS, final    69.6 ps       44.9 ps
latest clk register, SS    391.1 ps      366.2 ps
setup at SS (sign-off)     +1.6 ps       +16.7 ps
hold at FF (sign-off)      +8.0 ps       +6.8 ps
ECO clock buffers          1             0 (1 leaf driver sized)
ECO runtime                152 min       160 min
=========================  ============  ============

Not run: a second ``make signoff`` from a clean checkout of 582ba43 itself, which would take about
six and a half hours on this machine. Every stage of r33 up to the route repeated r32's exactly at
14 threads, and round 1 of the ECO repeated r32's too, so we expect such a run to rebuild the same
views, but that has not been seen.



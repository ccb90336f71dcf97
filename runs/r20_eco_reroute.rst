=====================================================
r20: why the ECO's detailed route rerouted every net
=====================================================

Two causes were found and tested on the r17 database, with the repairs of r18 (226 slew buffers,
22 resized cells, 4 hold buffers, one clock buffer, 2,289 nets without wires).

Guides on every net
===================

The routed database keeps the global route's guides on all 52,927 nets, and the detailed router
track-assigns every net that has guides, whatever wires the net already holds. A count on
``7_route.odb``::

  nets 52929 with_guides 52927 wired 52927 both 52927

The ECO now sets aside the guides of every net that keeps its wire before the router starts, and
gives them back to a net whose wire it drops after DRT-1231 (``flow/eco.tcl``, commit bf2c4ec).
The router then read 41,621 guides instead of 642,335, and track assignment placed 15,567 vertical
wires instead of 294,019::

  eco: guides set aside on 51807 nets with wires; 2290 nets without wires keep theirs
  [INFO DRT-0157] Number of guides:     41621
  [INFO DRT-0184] Done with 15567 vertical wires in 3 frboxes and 12586 horizontal wires in 10 frboxes.

The violation count was still the same as in r18, and the first pass ended with over three million
and a broken net::

      Completing 30% with 1215984 violations.
      Completing 100% with 3165549 violations.
  Error: checkConnectivity break, net bnd_add_dst[0]

Extraction rewrites the wires
=============================

The ECO extracted the routed database before its repairs, in the same session as the router.
``extract_parasitics`` rewrites the wires it reads: it orders them and drops the router's patches.
The DEF of ``7_route.odb`` written before and after one extraction in one session:

===========================  ==============
DEF                          bytes
===========================  ==============
before ``extract_parasitics``  94,718,585
after                          54,234,523
===========================  ==============

The first net that differs (``_00000_``) comes back as ordered paths without its two ``RECT``
patches on M2. Much of the size difference is the shorter form of ordered paths, so the DEF size is
no count of what was lost. The router, reading such wiring, found violations everywhere. The route stage already writes its database before
it extracts, for the same reason, so ``7_route.odb`` and the final database of r19 were not
affected.

The ECO now reads the route stage's own SPEF (``7_route.spef``) for both corners and extracts only
after its database is written. The starting slack equals the one that the ECO's own extraction gave
in r18::

  before:  slow: setup WNS -33.9 TNS -236.5 hold WNS -11.6 ps  fast: setup WNS 169.6 TNS 0.0 hold WNS -24.9 ps

ECO on the r17 database with both fixes
=======================================

``flow/eco.tcl`` of commit d0d916f at 6 threads, beside the 14-thread detailed route of r21 on
the same 15 cores, so its times are longer than a run alone would take. The repairs were the same
as in r18. The router read 41,621 guides, its first pass routed the 2,289 nets without wires around
the kept ones, and the violations stayed in the thousands::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 10914 violations.
  [INFO DRT-0199]   Number of violations = 12211.
  [INFO DRT-0267] cpu time = 05:47:33, elapsed time = 01:19:05, memory = 20782.68 (MB), peak = 22982.18 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 30% with 9500 violations.

=====================  =======  =======  =====  =======  =======  =======
after the first pass   M2       M3       M4     M5       M6       M7
=====================  =======  =======  =====  =======  =======  =======
Short                  764      1,033    816    1,188    530      433
eolKeepOut             429      601      936    524      348      60
Metal Spacing          457      421      158    126      69       20
=====================  =======  =======  =====  =======  =======  =======

The cut-spacing, EOL and recheck markers make up the rest. Each pass visited the whole block: the
first took 79 minutes and the second had done 30% in 21. The run was stopped there, at 22:54, to
leave the cores to r21, whose route the sign-off run needed first. With three such passes ahead of
the ones that work only around markers, the ECO would have taken well over two hours after r21's
route, so ``make signoff`` keeps the final database from the routed one (``flow/backend.mk``) and
the ECO stays a target of its own.

What was not checked: the ECO's later passes, its fill, its database and its timing after the
route. Whether the shorts on M5 to M7 come from the new nets' guides crossing kept wiring or from
the kept wiring itself was not looked into.

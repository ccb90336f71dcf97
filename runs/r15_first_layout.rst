=====================================
r15: first routed layout
=====================================

The r13 netlist (RTL commit 0e62c94) routed with the route stage of commit 0fa756a, 12 threads:
the global route of r13, then one full detailed-route pass, fill and extraction with the kit's
rules. From the stage's summary::

  routed, extracted:  slow: setup WNS -21.9 TNS -265.3 hold WNS -9.5 ps  fast: setup WNS 188.4 TNS 0.0 hold WNS -20.9 ps
  bypass group at slow: worst slack 412.2 ps
  global route congestion markers 0
  detailed route violations 26771
  runtime 2114 s

Setup came out 12.6 ps better than on global-route parasitics. The worst path of the bypass group
is in ``runs/r15_bypass_ss.txt``.

The whole sign-off run of this session (signoff 1.6d, ``runs/r15_signoff.txt``) was made on this
database before the ECO, finished and streamed by ``flow/finish.tcl`` and the GDS rule of
``flow/backend.mk`` into a folder of their own. Its verdict was SIGNOFF FAIL: 22 checks passed,
and routing, drc, lvs, slack, clocks, electrical and record failed. Setup missed by 28.1 ps in
``func`` at SS (33 endpoints, worst ``rst_n`` to ``lsu.load_read[1]``) and hold by 20.9 ps at FF (222
endpoints). The bypass group's worst slack at SS was +412.2 ps in both our report and the
sign-off's. Static IR drop was 0.648% on VDD and 0.73% on VSS, and the workload case drew
32.79 mW at TT. The interrupt run passed on the RTL and on both netlists. Each miss stands in
``signoff/pending``.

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

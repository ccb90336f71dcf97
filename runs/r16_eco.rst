=====================================
r16: ECO on the first routed layout
=====================================

The ECO stage (``flow/eco.tcl`` of commits 0fa756a and ae4e1cf) on the r15 database, 12 threads.
The first attempt stopped at once::

  [INFO RSZ-0094] Found 32 endpoints with setup violations.
  [ERROR EST-0104] inconsistent parasitics state

because the stage had set up a placement estimate before reading the SPEF. Without it, the repair
on extracted parasitics ran::

  before:  slow: setup WNS -22.4 TNS -276.4 hold WNS -9.5 ps  fast: setup WNS 170.5 TNS 0.0 hold WNS -20.9 ps
  [INFO RSZ-0051] Resized 23 instances: 4 up, 0 up match, 0 down, 19 VT
  [INFO RSZ-0046] Found 533 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 248 hold buffers.
  eco round 1: 1561 nets rerouted

The repair's own estimate put setup at +1.0 ps and hold at +10.0 ps. The detailed route of the
1,561 changed nets then stopped seven minutes in, on a net that the ECO had not touched::

  [ERROR DRT-1231] Pin fma_drain.slot\[0\].data_q\[20\]$_DFF_P_/D does not have access point

No ECO database was written, so ``make`` stops at this stage for now. The router reports only the
message code to the script, so the pin has to be taken from the log. Two ways on are open: drop the
wires of the nets that the router names and run it again, or drop every signal wire, keep the global
route and run the router once over the whole block.

The whole sign-off run of this session is therefore on the r15 database before the ECO, finished
and streamed by the stage scripts into a separate folder (``flow/finish.tcl`` and the GDS rule of
``flow/backend.mk``).

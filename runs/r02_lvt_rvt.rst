============================================
r02: LVT and RVT synthesis, hierarchy kept
============================================

Same floorplan as r01, synthesis restricted to LVT and RVT, and the ``ring_rst_n`` bound corrected.
Global placement now runs once without timing in the scan stage, and placement refines it with
incremental timing-driven placement, because a fresh global placement moved chain ends up to 48 um
away from their scan pins.

::

  slow: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 9.4 ps
  fast: setup WNS 106.0 ps, TNS 0.0 ps, hold WNS -10.6 ps
  bypass group at slow: worst slack 478.9 ps
  cells 52895 (taps left out), SLVT 224 (0.4%), cell area 7361.3 um2

A trial global route on this placement finished with no overflow at 28% usage. Kept hierarchy held
constants at module boundaries, so the FMA adder trees were left with tie cells driving hundreds of
loads (1,837 slew violations before ``repair_tie_fanout``), which is what r03 addresses.

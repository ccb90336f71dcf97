=====================================
r01: first placement of the full RTL
=====================================

The first synthesis of the complete RTL (``LANES = 2``) ran with hierarchy kept and LVT, RVT and
SLVT all allowed, then went through our floorplan, grid, scan and placement stages.

Synthesis counted 51,678 cells. By unit, from the kept hierarchy:

=====================  ======  =====================  ======
Unit                   Cells   Unit                   Cells
=====================  ======  =====================  ======
FMA, per lane          9,998   Scoreboard             2,028
Operand muxes, lane    4,692   Load/store and DMA     1,935
Add, per lane          ~3,000  Result chains, lane    1,353
Register bank, lane    2,498   Convert, per lane      1,142
Drain store (FMA)      638     Issue                  552
Ring                   391     Top level              750
=====================  ======  =====================  ======

``LANES = 2`` lands nearest the planned 50,000 cells. ``LANES = 1`` would halve every per-lane unit
and come to roughly 30,000, so the parameter stays at 2.

Placement reported::

  slow: setup WNS -3903.1 ps, TNS -3903.1 ps, hold WNS 8.6 ps
  bypass group at slow: worst slack 514.0 ps
  cells 50400 (taps left out), SLVT 17918 (35.6%), cell area 7019.3 um2

The single failing path was ``ring_rst_n`` into the core domain's reset synchronizer. Its input
delay is the ring's 5 ns, and the SDC bounded the crossing with a one-period ``set_max_delay`` that
counts from the port, so the 5 ns alone broke it. The bound now is the outside delay plus one core
period (6,162.5 ps), written next to the crossing with its reason.

SLVT was 35.6% of the cells, over the 35% limit, because ABC maps for delay on the slow corner with
every flavour available. The next run synthesises with LVT and RVT only and lets timing repair swap
in SLVT where a path needs it.

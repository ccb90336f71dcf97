=================================
r03: flat synthesis, LVT and RVT
=================================

Flat synthesis lets constants cross the unit boundaries. Compared with r02 it saves 16% of cell
area, and the placement timing is the same within a few picoseconds.

::

  Synthesis: 45,729 cells + 4 SRAMs, 4,924 flops, 5,881.4 um2
  Core: (5,881.4 + 2,809.0 SRAM + 83.3 taps) / 0.48, aspect 4:1 -> 67.77 x 271.08 um
  Start utilization 47.76%, after placement 50.39%
  slow: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 8.7 ps
  fast: setup WNS 106.9 ps, TNS 0.0 ps, hold WNS -11.5 ps
  bypass group at slow: worst slack 504.5 ps
  cells 46604 (taps left out), SLVT 260 (0.6%), cell area 6364.4 um2

The one failing path is ``rst_n`` to ``flag_set[7]``. The reset arrives 640 ps into the cycle and
then needs an eight-deep buffer tree to reach the register file, the scoreboard's selects and every
valid flop::

   640.00  640.00 v input external delay
    23.22  666.98 v input265/Y (BUFx6f_ASAP7_75t_SL)
   ...     (seven BUFx12f/BUFx16f stages)
    55.35 1101.86 v _80229_/Y (OA21x2_ASAP7_75t_SL)
                  -0.27   slack (VIOLATED)

The bypass loop has half a cycle to spare, so the frequency is set by the reset fan-out and not by
the loop the plan expected. r04 shows how this grows once the clock tree is in.

The eight core chains hold 606 or 607 flops each and the ring chain 73. Core chain ends lie 2.8 to
7.3 um from their scan pins and the ring chain's about 17 um. The floorplan check passes on this
database, and it failed as expected (7 failures) on a copy with one SRAM turned to R0 and one
``ring_out`` pin moved by 0.96 um.

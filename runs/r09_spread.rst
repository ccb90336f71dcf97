===================================================
r09: density 0.46 with routability-driven placement
===================================================

Placement density 0.46, just above the standard cells' share of the core outside the SRAMs, and
routability-driven global placement in the scan and placement stages. The picture now shows cells
over the whole column, the control band included.

Placement::

  slow: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 8.7 ps
  fast: setup WNS 115.1 ps, TNS 0.0 ps, hold WNS -11.6 ps
  bypass group at slow: worst slack 503.4 ps
  cells 47597 (taps left out), SLVT 67 (0.1%), cell area 6531.9 um2

Global route trial on the placement, no extra iterations, same adjustments as r07::

  M2   59.06%  overflow  4905
  M3   62.76%  overflow 13105
  M4   42.34%  overflow  2711
  M5   39.30%  overflow  4552
  M6   19.59%  overflow  1566
  M7   21.64%  overflow  2405
  Total 41.85%  34 / 36 / 29244   (6,708 markers, 6,528 between y = 160 and 200 um)

Spreading took the overflow from 51,301 (r07, after the tree) and 34,530 (r08) to 29,244, but the
operand-mux band still holds nearly all of it. M3 carries 45% of the overflow at 63% usage while the
other vertical layers, M5 and M7, run at 39% and 22%. Routing now keeps 0.20 of M3 for the detailed
router instead of 0.30, and hands whatever overflow is left after 30 extra iterations to the
detailed router, with the count in the summary.

Clock tree and repair::

  slow: setup WNS -12.8 ps, TNS -36.3 ps, hold WNS 10.6 ps
  slow: clk mean register arrival 315.3 ps
  fast: setup WNS 127.0 ps, TNS 0.0 ps, hold WNS 7.7 ps
  bypass group at slow: worst slack 433.7 ps
  clk insertion 257.5 to 409.6 ps at SS (152.0 ps skew, the SRAM clock pins latest)

The four failing paths run from ``rst_n`` at the top edge to flops at the far end of the column,
the SRAM enable registers of the load/store unit and two FMA valid flops::

   640.00  981.68 v input external delay
   ...     thirteen buffers, several of them BUFx6f
    25.28 1430.43 v _82830_/Y (OA21x2_ASAP7_75t_SL)
     0.21 1430.64 v lsu.access_enable[3]$_DFF_P_/D
                   -12.80   slack (VIOLATED)

The spread placement made that wire about 250 um long. This is left to the repair after routing.

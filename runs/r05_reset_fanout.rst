================================================
r05: reset fan-out cut, clock tree on the result
================================================

The RTL change after r04 took ``rst_n`` off the register file's 1,024 data flops and out of the
scoreboard's select logic. A synthesis count of the flops whose D or enable ``rst_n`` reaches fell
from 1,397 to 189, and the deepest logic between ``rst_n`` and a flop from 14 generic gates to 2.

Placement::

  slow: setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 8.7 ps
  fast: setup WNS 109.0 ps, TNS 0.0 ps, hold WNS -7.6 ps
  bypass group at slow: worst slack 487.3 ps
  cells 46693 (taps left out), SLVT 32 (0.1%), cell area 6363.6 um2

After the clock tree and repair::

  slow: setup WNS -118.3 ps, TNS -555.7 ps, hold WNS 13.1 ps
  slow: clk mean register arrival 328.9 ps
  fast: setup WNS 75.3 ps, TNS 0.0 ps, hold WNS 9.8 ps
  bypass group at slow: worst slack 453.4 ps

All failing paths still start at ``rst_n``, but they now end at clock-gate enables, the drain
store's nine gates and the DMA response gate, whose flops were reset and so had ``!rst_n`` in the
enable::

   640.00  995.78 v input external delay       (from the mean arrival, 355.8 ps)
    ...    seven buffers
    26.93 1397.27 ^ clone_1_ld_drain.slot[1].gate.icg/ENA (ICGx1_ASAP7_75t_R)
     0.77 1390.85 ^ clone_1_ld_drain.slot[1].gate.icg/CLK   (228 ps of insertion)
   -76.88 1278.96   library setup time
                  -118.30   slack (VIOLATED)

A gate's clock pin is reached about 130 ps before the mean register arrival, and the ICG's setup
time is 65 to 77 ps at SS, so a late input cannot reach a gate enable. We moved the drain store's
valid flops onto the free clock (a reset clears them there), so the gates hold only data and their
enables are the write strobes alone. The DMA response data register lost its reset, since the data
is only read with ``dma_rsp_valid``. No gate enable sees ``rst_n`` now.

===================================
r04: first clock tree, r02 netlist
===================================

The tree stage was first tried on r02's placement while r03 was running. The SRAM clock pins were
taken off the clock before the tree and hung on the nearest ungated leaf afterwards, and clock wires
were estimated on M5.

::

  slow: setup WNS -53.1 ps, TNS -580.0 ps, hold WNS 11.2 ps
  slow: clk mean register arrival 347.3 ps
  fast: setup WNS 113.2 ps, TNS 0.0 ps, hold WNS 10.0 ps
  bypass group at slow: worst slack 409.0 ps
  clock buffers 1101

Every failing path starts at ``rst_n``. With the tree in, registers clocked earlier than the mean
arrival have less than the 522 ps that the 640 ps budget leaves, and the register-file clock gates,
whose enables carry ``!rst_n``, are clocked earliest of all: the tree builder padded the ungated
branches with delay buffers to match the gated ones, so a gate's clock pin sits up to 230 ps ahead
of the registers around it. Before repair the worst was -176.7 ps at a register-file gate enable,
and after repair -52.3 ps at another one.

The fix taken is in the RTL: the register file loses its reset (a 16-bit written mask keeps every
register reading 0 after a reset), and the reset reaches flops only as the last gate before D.

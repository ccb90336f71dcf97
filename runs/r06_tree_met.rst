=========================================
r06: clock tree with rst_n off the gates
=========================================

The same flow as r05 on the RTL whose clock gates no longer see ``rst_n``.

Placement::

  slow: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 8.7 ps
  fast: setup WNS 125.0 ps, TNS 0.0 ps, hold WNS -6.1 ps
  bypass group at slow: worst slack 517.7 ps
  cells 47256 (taps left out), SLVT 52 (0.1%), cell area 6466.0 um2

Clock tree and repair::

  slow: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 16.5 ps
  slow: clk mean register arrival 307.0 ps
  slow: ring_clk mean register arrival 141.3 ps
  fast: setup WNS 126.8 ps, TNS 0.0 ps, hold WNS 9.9 ps
  bypass group at slow: worst slack 477.7 ps
  clock buffers 1073, instances 55666

Setup and hold are met at both corners with the tree in. The five worst paths still start at
``rst_n`` (0.8 to 5.2 ps of slack), now at ordinary flops. The clk tree reaches registers between
247.9 and 372.0 ps at SS (124.1 ps of skew, gated branches included), and ring_clk between 126.9
and 154.4 ps. The SRAM clock pins hang on leaves 6.2 to 36.0 um from their drivers.

The bypass loop, which the plan expected to set the frequency, has 477.7 ps to spare::

  Startpoint: lane[1].results.prm_p1_q[22]
  Endpoint:   lane[1].operands.field[6].operand_data_q[22]
  slack 477.73

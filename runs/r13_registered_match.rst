======================================
r13: registered drain-store match
======================================

RTL commit 0e62c94 registers each drain-store slot's re-injection match, loaded from the slot's
next state and the next restore count. The flow ran from synthesis to global route with the
scripts of commit 0979234 (4 threads), then detailed routing with those of commit 89f212a.

Before and after (SS with OCV for setup, FF for hold)::

  r11 global route, after repair_design:  slow: setup WNS -273.9 TNS -33315.1 hold WNS -37.3 ps  fast: setup WNS 1.6 TNS 0.0 hold WNS -62.1 ps
  r13 placement:                           slow: setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 8.7 ps
  r13 clock tree:                          slow: setup WNS -16.4 ps, TNS -102.7 ps, hold WNS 18.3 ps
                                           fast: setup WNS 99.4 ps, TNS 0.0 ps, hold WNS 3.2 ps
  r13 global route, after repair_design:   slow: setup WNS -34.5 TNS -1273.1 hold WNS -2.3 ps  fast: setup WNS 172.7 TNS 0.0 hold WNS -14.2 ps

The global route now has no overflow and took 2 minutes 28 seconds in place of 25 minutes::

  Total          2461127        958140           38.93%             0 /  0 /  0

Total demand fell from 1,166,110 to 958,140 units. 104 setup endpoints fail on global-route
parasitics, none from the restore count: the worst run from operand registers into the FMA
product rows (-34.5 ps) and from ``lane[1].add.e2_effective_sub``. The tightest path from the new
match flops into the scoreboard has +43.6 ps. The remaining misses at the clock tree are ``rst_n``
paths to ``issue.iss_cvt_valid`` and ``iss_st_valid``.

The change keeps every port's cycle behaviour: the bench passes its 12 runs, the mutants are all
caught (30 of 30) and coverage is 616 of 616 lines and 210 of 210 branches. Equivalence of the
registered match to the old decode holds because each input of the new flop is the D input of the
flop that the old decode read (valid, restore count, and the due bits, whose gate loads exactly on
a write while scan_en is low).

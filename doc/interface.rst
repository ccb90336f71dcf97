==============================
Drumlin-VEU slice at its ports
==============================

``veu_slice`` takes one decoded bundle per cycle from the core's dispatch stage and never stalls.
Results land on registers at fixed cycles, memory is reached by the bundle's load and store and by a
DMA port, results are exchanged with the core's permute unit, and configuration and sticky status are
reached over the ring. Everything below is for ``LANES = 2``. Lane i of every 64-bit value is bits
[32i+31:32i], and unit ops act on each lane on its own.

Cycle t of ``clk`` is the period that ends at a rising edge, and inputs are sampled at that edge. An
output presented in cycle t holds its value just before that edge. Ring cycles of ``ring_clk`` are
counted the same way. ``clk`` and ``ring_clk`` are asynchronous.

Ports
=====

The ring data ports and ``ring_rst_n`` are in the ring domain, ``scan_in[8]`` and ``scan_out[8]``
belong to the ring's scan chain, and every other port is in the core domain. The timing budget of
each edge is given in the specification.

============================================  ===  =====  ======  ===================================
Port                                          Dir  Width  Edge    Meaning
============================================  ===  =====  ======  ===================================
``clk``                                       in   1      top     Core clock, 860.16 MHz
``rst_n``                                     in   1      top     Core reset, active low, synchronous
``ring_clk``                                  in   1      top     Ring clock, 100 MHz
``ring_rst_n``                                in   1      top     Ring reset, active low, synchronous
                                                                  to ``ring_clk``
``bnd_fma_valid``                             in   1      top     FMA slot valid
``bnd_fma_op``                                in   3      top     FMA operation
``bnd_fma_dst``                               in   4      top     Destination register
``bnd_fma_src_a``                             in   4      top     FMA source a
``bnd_fma_src_b``                             in   4      top     FMA source b
``bnd_fma_src_c``                             in   4      top     FMA source c
``bnd_add_valid``                             in   1      top     Add slot valid
``bnd_add_op``                                in   3      top     Add-unit operation
``bnd_add_dst``                               in   4      top     Destination register
``bnd_add_src_a``, ``bnd_add_src_b``          in   4      top     Source registers
``bnd_cvt_valid``                             in   1      top     Convert slot valid
``bnd_cvt_op``                                in   2      top     Convert operation
``bnd_cvt_dst``, ``bnd_cvt_src``              in   4      top     Destination and source
``bnd_ld_valid``, ``bnd_ld_dst``              in   1, 4   top     Load valid and destination
``bnd_ld_addr``                               in   10     top     Word address, bank ``[9:8]``, row
                                                                  ``[7:0]``
``bnd_st_valid``, ``bnd_st_src``              in   1, 4   top     Store valid and data register
``bnd_st_addr``                               in   10     top     Word address
``bnd_prm_valid``, ``bnd_prm_src``            in   1, 4   top     Permute send valid and register
``int_take``                                  in   1      top     Interrupt taken in this cycle
``int_return``                                in   1      top     Return from interrupt in this cycle
``scan_en``                                   in   1      top     Scan shift, and clock-gate test
                                                                  enable
``scan_in``                                   in   9      top     Chain inputs, ``[7:0]`` on ``clk``,
                                                                  ``[8]`` on ``ring_clk``
``scan_out``                                  out  9      top     Chain outputs
``dma_req_valid``                             in   1      bottom  Request valid
``dma_req_ready``                             out  1      bottom  Queue can take a request (register)
``dma_req_write``                             in   1      bottom  1 write, 0 read
``dma_req_addr``                              in   10     bottom  Word address
``dma_req_wdata``                             in   64     bottom  Write data
``dma_rsp_valid``                             out  1      bottom  Response, one per request
``dma_rsp_rdata``                             out  64     bottom  Read data, 0 for a write, undefined
                                                                    while ``dma_rsp_valid`` is 0
``prm_out_valid``, ``prm_out_data``           out  1, 64  bottom  Permute send
``prm_in_valid``, ``prm_in_dst``              in   1, 4   bottom  Permute result and its register
``prm_in_data``                               in   64     bottom  Permute result data
``ring_in_op``, ``ring_in_data``              in   2, 32  west    Ring input
``ring_out_op``, ``ring_out_data``            out  2, 32  east    Ring output (registers)
============================================  ===  =====  ======  ===================================

A bundle is the set of ``bnd_*`` fields presented in one cycle outside a core reset (see `Reset`_),
and each valid slot is one op. Fields of a slot whose valid is 0 are ignored. The operation
encodings are in `Arithmetic`_.

Visibility and latency
======================

An op of the bundle issued at t lands at t+L. From then on it is visible to every source read of
bundles issued at t+L or later, and bundles issued at t+1 to t+L-1 read the previous value. A source
read of the bundle issued at t sees, for register r, the value of the newest landing on r at or
before t, or 0 if r has had no landing since reset.

=====================  =======  ==========  ========================
Producer               Issued   L           First bundle that sees it
=====================  =======  ==========  ========================
FMA                    t        5           t+5
Add                    t        3           t+3
Convert                t        2           t+2
Load                   t        3           t+3
Permute input          p        0           p
=====================  =======  ==========  ========================

The permute input presented in cycle p lands at p, so the bundle presented in the same cycle reads
``prm_in_data`` if it reads ``prm_in_dst``. The source reads of a bundle are FMA a, b and c, add a and
b, convert, and one shared read for the store data and the permute send, and each reads all 64
bits. The shared read takes ``bnd_st_src`` when the bundle has a store, else ``bnd_prm_src``.

For example, the bundle of cycle 10 carries an FMA r3 = r1*r2 + r0. The op is registered at the end
of 10, its sources are selected in 11 and its operands loaded at the end of 12. It computes in 13 to
16 and its result enters the FMA's first chain stage at the end of 16.

=====  ========================================  ===================================
Cycle  FMA of bundle 10                          A bundle of this cycle reading r3
=====  ========================================  ===================================
10     presented and registered                  old value
11     sources selected                          old value
12     operands loaded at the end                old value
13     E1                                        old value
14     E2                                        old value
15     E3                                        new value (from the chain, in 17)
16     E4, result enters C1 at the end           new value (from the file, in 18)
17     in C1, written to the file at the end     new value
=====  ========================================  ===================================

Loads, stores and the permute send
==================================

The store of the bundle issued at t writes the value that the bundle read from ``bnd_st_src`` to word
``bnd_st_addr`` at the end of cycle t+3, its access cycle. The load of the bundle issued at t reads
word ``bnd_ld_addr`` at the end of t+3, sees every store and DMA write whose access cycle is earlier,
and lands at t+3. The SRAM contents are not reset, and a word that was never written reads as
unknown.

The permute send of the bundle issued at t presents ``prm_out_valid`` = 1 and ``prm_out_data`` = the
value read on the shared port (``bnd_prm_src``, or ``bnd_st_src`` if the bundle also has a store) in
cycle t+4. In cycles without a send ``prm_out_valid`` is 0 and
``prm_out_data`` is undefined.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two or more landings on one register in one cycle
     - A tie. The highest in the order permute input, convert, load, add, FMA lands, and the
       others are never visible and never written. ``write_collision`` is set. Within one bundle
       a load and an add tie, and the load wins.
   * - Landings on one register in different cycles
     - The newest is visible from its landing cycle, and no flag is set. The order of the file's
       own writes is not seen.
   * - A source read and a landing on one register in one cycle
     - The read sees the landing.
   * - Load and store of one bundle in one bank
     - The load is performed, the store is dropped, and ``bank_conflict`` is set, even if the
       rows differ.
   * - Load and store of one bundle in different banks
     - Both are performed in the same access cycle.
   * - Loads and stores of different bundles
     - Never meet. Memory order is issue order.
   * - DMA and a slice load or store on one bank
     - The DMA waits (see `DMA`_). No flag is set.
   * - Two DMA requests
     - Served in request order, at most one grant per cycle.
   * - Store and permute send in one bundle
     - Both are performed from one read of ``bnd_st_src``. The permute unit receives the stored
       value and ``bnd_prm_src`` is not read. No flag is set.
   * - Re-injected result and a late handler result of one unit in one cycle
     - The re-injected result lands, the handler's result is discarded, and ``int_error`` is
       set.
   * - A flag raised and cleared by an UPDATE in one core cycle
     - The flag stays set.
   * - Ring operations too close
     - Refused, see `Ring`_.

Interrupts
==========

``int_take`` in cycle T, while no handler is active, starts a handler. Bundle T and those after it
belong to the handler. An op issued before T whose landing t+L is after T is in flight. It does not
land, and its result is held with the offset d = t+L-T (1 to L-1). Ops that land at or before T land
normally. Loads and stores in flight still access memory in their access cycles, and only the load's
landing is held. Permute sends issued before T are presented as usual, and permute inputs are never
held. At most nine results are held (FMA 4, add 2, convert 1, load 2).

``int_return`` in cycle T2, while a handler is active, ends it. Bundle T2 continues the interrupted
stream, and each held result lands at T2+d as if it were an op landing then, ties included.

The core guarantees that every handler op has landed by T2, that no second take comes before the
return, and that take and return never come in one cycle. A take at T3 after a return at T2 is
allowed while re-injections are still pending. A pending result with T2+d > T3 is held again with the
new offset T2+d-T3, and one with T2+d at or before T3 lands normally.

================================================  ============================================
Broken guarantee                                  Outcome
================================================  ============================================
``int_take`` while a handler is active            Ignored, ``int_error`` set
``int_return`` while no handler is active         Ignored, ``int_error`` set
``int_take`` and ``int_return`` in one cycle      Both ignored, ``int_error`` set
Handler op landing after T2                       Lands normally, with the usual ties, unless a
                                                  re-injection of the same unit lands in the
                                                  same cycle. Then the re-injection lands, the
                                                  handler's result is discarded and
                                                  ``int_error`` is set.
Handler op still in flight at the next take,      Both destination registers are undefined, and
held with the offset of a pending re-injection    ``int_error`` may or may not be set.
of its unit
================================================  ============================================

For example, an FMA issued in cycle 20 writes r5 and would land at 25. ``int_take`` comes in cycle 23,
so the result is held with d = 2. ``int_return`` comes in cycle 40, and the result lands at 42.
Bundles 40 and 41 read the old r5, just as bundles 23 and 24 would have, and bundle 42 reads the new
one. If a second take came in cycle 41, the result would be held again with d = 42 - 41 = 1, and after
a return in cycle 50 it would land at 51.

DMA
===

The DMA queue holds four requests in order. ``dma_req_ready`` in cycle c is 1 when the queue holds
fewer than four entries after the updates at the end of c-1, subject to the reset rule below. A
request is accepted in cycle a when ``dma_req_valid`` and ``dma_req_ready`` are both 1, and it enters
the queue at the end of a.

The queue head is granted in cycle x (x is a+1 or later) if its bank is not accessed by the load or
store of the bundle issued at x-2, whose access cycle is x+1. A dropped store does not count as an
access. The granted entry leaves the queue at the end of x, and its SRAM access happens at the end of
x+1. A write lands in memory then, and a read sees every access before it. The response is presented
in cycle x+3, with ``dma_rsp_valid`` = 1 and ``dma_rsp_rdata`` holding the word read, or 0 for a
write. Every request gets exactly one response, in request order, and there is at most one grant per
cycle. A head that waits for its bank holds up the requests behind it.

A slice access and a DMA access never meet on a bank in one cycle, so their order follows access
cycles. A load issued in the cycle of a write's response, or later, sees the write.

For example, a DMA write to word 0x105 (bank 1) is accepted in cycle 10 and a read of the same word
in cycle 11. Bundle 9 stores to bank 1 and bundle 10 loads from bank 1.

=====  =================================================================================
Cycle  Event
=====  =================================================================================
10     Write accepted.
11     Read accepted. The write is not granted, since bundle 9's store uses bank 1 in 12.
12     Not granted, since bundle 10's load uses bank 1 in 13.
13     Write granted.
14     Write reaches the SRAM at the end of the cycle. Read granted.
15     Read accesses the SRAM at the end of the cycle.
16     Write response, ``dma_rsp_rdata`` = 0.
17     Read response with the written word.
=====  =================================================================================

Ring
====

Each ring cycle the ring register takes ``ring_in_op`` and ``ring_in_data``, changed as below, and drives
``ring_out_op`` and ``ring_out_data`` from it in the next ring cycle. Bits ``[31:24]`` of the data are
the slice count of a CAPTURE or UPDATE. The slice that receives count 0 is the target.

==========  ===========  ======================  ======================  ===========================
``op`` in   Count        ``op`` out              Data out                Effect
==========  ===========  ======================  ======================  ===========================
0 NOP       any          NOP                     unchanged
1 SHIFT     any          SHIFT                   unchanged
2 CAPTURE   not 0        CAPTURE                 count - 1, rest same
3 UPDATE    not 0        UPDATE                  count - 1, rest same
2 CAPTURE   0            SHIFT                   status word
3 UPDATE    0            SHIFT                   unchanged               Applied to configuration
                                                                         and status
2 or 3      0, refused   SHIFT                   0                       ``ring_overrun`` set
==========  ===========  ======================  ======================  ===========================

=========  ==============================  ==================================================
Bits       Status word (CAPTURE answer)    UPDATE word
=========  ==============================  ==================================================
[31:24]    0                               Slice count
[20:16]    Current scale                   New scale
[8]        ``ring_overrun``                1 clears ``ring_overrun``
[7:0]      Sticky flags                    Each 1 clears that flag, each 0 leaves it
others     0                               Ignored, forwarded unchanged
=========  ==============================  ==================================================

After an UPDATE targets the slice and is accepted, a CAPTURE or UPDATE that targets the slice in any
of the next 11 ring cycles is refused, as in the last row of the table. This guard is counted in the
ring domain, and a refused operation does not restart it. A CAPTURE 12 or more ring cycles after an
UPDATE returns status that includes the UPDATE's clears, and every flag set in the core at least 12
ring cycles before the CAPTURE. The UPDATE's clears take effect in the core within one and a half
ring cycles of the ring edge that accepts it, so a flag raised later stays set, even while the UPDATE
is still crossing back to the ring. Converts issued before the ring edge that accepts an UPDATE use the old
scale, those issued 12 ring cycles or more after it use the new one, and those in between may use
either. Operations that do not target the slice are never refused.

Configuration and status
========================

The configuration and the sticky status live in the core domain and are reached only over the ring.

=========  =====  =====  =====================================================
Field      Bits   Reset  Use
=========  =====  =====  =====================================================
``scale``  [4:0]  0      Fixed-point scale of convert ops 00 and 01 (0 to 31)
=========  =====  =====  =====================================================

===  ===================  ==========================================================
Bit  Status flag          Set by
===  ===================  ==========================================================
0    ``invalid``          A unit op raising invalid, in either lane
1    ``overflow``         A unit op raising overflow
2    ``underflow``        A unit op raising underflow
3    ``inexact``          A unit op raising inexact
4    ``saturation``       A conversion that saturates
5    ``write_collision``  A tie of landings on one register
6    ``bank_conflict``    A load and a store of one bundle in one bank
7    ``int_error``        An ignored ``int_take`` or ``int_return``, or a handler result discarded
                          for a re-injection
8    ``ring_overrun``     A refused ring operation (kept in the ring domain)
===  ===================  ==========================================================

Flags 0 to 4 are raised when the unit computes the result, for drained ops too. Every status bit
stays set until an UPDATE clears it or its domain is reset.

Reset
=====

The slice samples ``rst_n`` at the top edge and registers it once more in each band, so the core
domain sees ``rst_n`` two cycles late. We call this delayed copy the internal reset. It is low in
cycle c when ``rst_n`` was low in cycle c-2, and every rule below is stated for it. A core reset is
one or more cycles with the internal reset low, the first of them R. R is two cycles after the first
cycle with ``rst_n`` low, and the first cycle after the reset is the third cycle with ``rst_n`` high
again.

While the internal reset is low, bundles, ``int_*``, ``prm_in_*`` and DMA requests are ignored,
apart from the DMA rule below. So they are still performed in the first two cycles with ``rst_n``
low, and ignored in a cycle with ``rst_n`` high if ``rst_n`` was low two cycles before. All 16
registers read 0 from the first bundle after the reset. Every in-flight op, held result and pending
permute send is discarded, no handler is active, the status flags clear to 0 and ``scale`` returns
to 0. A store of the bundle issued at t is performed if the internal reset is high in cycles t, t+1
and t+2, even when its access cycle t+3 is R. Apart from such stores, no op issued before R has an
effect after R. ``prm_out_valid`` is 0 in every cycle after a cycle with the internal reset low,
until new sends arrive. The SRAM contents are kept. A bundle in the first cycle with the internal
reset high is performed normally.

``dma_req_ready`` is 0 in every cycle after a cycle with the internal reset low, so the first cycle
in which it can be 1 is the second cycle after the reset ends. A request accepted in cycle R, where
the ready register still showed 1, is discarded. It is never performed and gets no response.
Requests still in the queue at R are discarded too, whether they were accepted before or after
``rst_n`` fell. No request is granted in a cycle in which the internal reset is low or was low in
the cycle before. An access granted before R is still performed, but its response is suppressed if
the internal reset is low in any cycle from its grant to the cycle before its presentation. A
response that is due in R is already in its output register and is presented.

For example, ``rst_n`` is low in cycles 21 and 22, so the internal reset is low in 23 (R) and 24.

=====  =========  ========  =================================================================
Cycle  ``rst_n``  Internal  At the ports
=====  =========  ========  =================================================================
21     0          1         Bundle performed. A request is accepted if ``dma_req_ready`` is 1.
22     0          1         Bundle performed. Its store would access in 25 and is not done.
23     1          0 (R)     Bundle ignored. A request accepted here is discarded, and a
                            response due here is presented. The store of bundle 20 is done.
24     1          0         Bundle ignored. ``dma_req_ready`` is 0.
25     1          1         Bundle performed, registers read 0. ``dma_req_ready`` is 0.
26     1          1         ``dma_req_ready`` can be 1 again.
=====  =========  ========  =================================================================

The core tells the ring side of a reset by a reset level, which rises at the end of R and crosses
to the ring clock through a two-flop synchronizer. The ring cycle in which ``rst_n`` falls or rises
is the one in which the pin changes. From the moment ``rst_n`` falls it takes at most three ``clk``
periods until the end of R and one more for the crossing, 4.65 ns in all and so less than a ring
cycle. The synchronizer's first flop therefore takes the level at the end of the ring cycle after
the one in which ``rst_n`` falls at the latest, and its second flop at the end of the ring cycle
after that. Counting from the ring cycle in which ``rst_n`` falls, a CAPTURE that targets the slice
in that ring cycle or in the next two is either served or refused, and an UPDATE is either refused
or forwarded as SHIFT with its data but never applied (``ring_overrun`` is then not set). From the
third ring cycle after it, such operations are refused while the ring side sees the core in reset
and for 12 ring cycles after it sees the reset end, counted as the UPDATE guard is, so at least
through the 12th ring cycle after the one in which ``rst_n`` rises. An UPDATE is also refused while
the previous UPDATE is still crossing to the core, which cannot happen at the specified clocks
because the crossing ends within the guard.

The core also raises a reset indication, which the ring side acknowledges, and the reset level stays
high until the indication has been acknowledged and released. So even a one-cycle reset is seen, and
an UPDATE in flight is never applied after the reset. The indication rises only while the
acknowledgement of the previous one is low. A reset that begins while it is still high keeps the
reset level high and waits for it to fall, so every reset of a burst is seen and each indication is
released only on its own acknowledgement. The core applies an UPDATE only when its request rises
after the indication has been released and its acknowledgement has fallen, so a request that is high
at that moment, left from before the reset or from power-up, is never applied. So after power-up,
whatever the order of the two resets, only an accepted UPDATE changes ``scale`` or clears a flag.

After a long reset the indication is released two ``clk`` cycles after the reset ends, so that the
core's synchronizers hold nothing from before the reset. The level then falls at most five ``clk``
periods after ``rst_n`` rises and reaches the ring side one period later (6.98 ns), so operations
are served again from the 14th ring cycle after the one in which ``rst_n`` rises. After a short
reset the level falls only when the acknowledgement has come back. The ring side sees the indication
by the third ring cycle after the one in which ``rst_n`` falls, and the acknowledgement's way back
through the core's synchronizer and the level's way out take at most five ``clk`` periods (5.8 ns),
so operations are served again from the 16th ring cycle after the one in which ``rst_n`` falls. A
reset that waits for the previous acknowledgement adds two ring cycles, so operations are then
served again from the 18th. A ring reset clears the acknowledgement, so after a ring reset that
comes before the indication is released, operations are served again from the 16th ring cycle after
the last ring cycle with ``ring_rst_n`` low. The latest of these applies. A CAPTURE served after
this refusal shows no flag raised before the reset. The two cycles of the reset pipeline are part of
these figures and do not move any of the ring cycles. Tests therefore send no CAPTURE or UPDATE to
the slice from 3 ring cycles before ``rst_n`` falls until 18 ring cycles after it rises, except to
check the refusal.

A ring reset (``ring_rst_n`` low) clears the ring register and outputs to NOP and 0, and clears
``ring_overrun`` and the guard. Ring operations are ignored while it is low. The configuration, the
flags and all core-domain traffic are unaffected. An UPDATE whose guard had not ended is applied
whole or not at all. An operation in the first ring cycle after the reset is served, or refused if
the core domain is in reset, and a CAPTURE is exact again 12 ring cycles after the reset ends, when
the core has sent its status again. A CAPTURE in the first ring cycle after the reset returns the
status word 0, because the ring side's copy is cleared and the core's status takes at least two ring
edges to cross. Between then and the 12th ring cycle a CAPTURE may return zeros or the status that
has arrived. ``ring_clk`` may stop between edges while ``clk`` runs. The core domain is not affected,
and a ring reset must follow the restart before ring operations are sent.

Arithmetic
==========

Arithmetic is IEEE binary32 with round to nearest even only. Every lane of every unit raises five
flags with its result: invalid, overflow, underflow, inexact and saturation (bits 0 to 4 of the
status), and both lanes' flags are ORed into the status. The rules below hold for every unit.

* Subnormal inputs, FP32 and FP16, are read as a zero of the same sign, with no flag.
* Every NaN result is the default NaN, 0x7FC00000 (FP16 0x7E00). A signaling NaN input raises
  invalid, and any NaN input gives the default NaN, except where stated below.
* A nonzero exact result whose magnitude is below the smallest normal number before rounding becomes
  a zero of the same sign and raises underflow and inexact. An exact result at or above the smallest
  normal is rounded normally. This holds for FP32 (2^-126) and FP16 (2^-14) results.
* An FP32 result whose rounded magnitude is beyond the largest finite number gives infinity of its
  sign with overflow and inexact.
* An exact zero sum is +0, except that (-0) + (-0) is -0.
* Otherwise inexact is raised when rounding changed the value.

For example, 0x3F7FFFFF * 0x00800000 is exactly 2^-126 - 2^-150, just below 2^-126. Rounding would
give 0x00800000, but the result is 0x00000000 with underflow and inexact. Likewise FP32 to FP16 of
0x387FFFFF (2^-14 - 2^-38) gives 0x0000 with underflow and inexact, while 0x38800000 gives 0x0400
with no flag.

The FMA rounds once. Bit 2 of ``bnd_fma_op`` selects the product alone, bit 1 negates the product and
bit 0 negates the addend.

===========  ==============================================================================
FMA op       Result
===========  ==============================================================================
000          a*b + c
001          a*b - c
010          -(a*b) + c
011          -(a*b) - c
1x0, 1x1     a*b (x = 0) or -(a*b) (x = 1), rounded once. c is not read, and a zero product
             keeps its sign.
===========  ==============================================================================

The FMA raises invalid for a signaling NaN among the operands it reads, for infinity times zero
whatever c is, and for an exact infinity minus infinity after the sign changes. A product-only op
behaves as an FMA whose addend is a zero with the sign of the product after negation.

===========  ==============================================================================
Add op       Result
===========  ==============================================================================
000          a + b
001          a - b
010          min(a, b)
011          max(a, b)
100          0xFFFFFFFF if a == b, else 0. Quiet, +0 equals -0, a NaN compares false.
101          0xFFFFFFFF if a < b, else 0. Signaling, false with a NaN.
110          0xFFFFFFFF if a <= b, else 0. Signaling, false with a NaN.
111          0xFFFFFFFF if a or b is a NaN, else 0. Quiet.
===========  ==============================================================================

A quiet compare raises invalid only for a signaling NaN input, and a signaling compare raises it for
any NaN input. Compares raise no other flag. Infinity minus infinity in an add or subtract is
invalid with the default NaN. For min and max the inputs are flushed first, -0 is less than +0, and
if exactly one input is a NaN the other (flushed) input is returned. Two NaNs give the default NaN.
Min and max raise invalid if either input is a signaling NaN, and no other flag.

The convert unit reads ``scale`` from the configuration. A 16-bit value sits in bits [15:0] of its
lane, and a 16-bit result has bits [31:16] = 0.

===========  ==============================================================================
Convert op   Result
===========  ==============================================================================
00           FP32 to fixed. q = x * 2^scale rounded to an integer (nearest even) and
             saturated to [-32768, 32767].
01           Fixed to FP32. signed(bits[15:0]) * 2^-scale, always exact, 0 gives +0.
10           FP32 to FP16, rounded to nearest even, with the FP16 underflow rule at 2^-14.
11           FP16 to FP32, exact. An FP16 subnormal gives a zero of its sign, and a NaN
             gives 0x7FC00000.
===========  ==============================================================================

FP32 to fixed gives -32768 (0x8000) with invalid for a NaN, quiet or signaling, of either sign, at
every scale and in both lanes. Infinities and finite values whose rounded value lies outside the
range give 32767 or -32768 with saturation only, and other values raise inexact if rounding changed
them. FP32 to FP16 gives 0x7E00 for a NaN, with invalid for a signaling NaN, and infinities pass as
0x7C00 and 0xFC00 with no flag. A finite value whose rounded magnitude would exceed 65504 gives
0x7BFF or 0xFBFF with saturation only. FP16 to FP32 raises invalid for an FP16 signaling
NaN (exponent all ones, fraction nonzero, bit 9 clear). Fixed to FP32 raises no flag.

.. note::

   This NaN result of FP32 to fixed is that of releases 1.2 and 1.3. Release 1.1 (commit b901a37)
   gives 0 with invalid for every such NaN.

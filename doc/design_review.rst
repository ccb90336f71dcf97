==========================
Drumlin-VEU design review
==========================

Before design work the plan was checked against concrete cases worked step by step through it:
ordinary operation, limits, errors and mode changes, and the budgets across edges and corners. Each
row below is a case that broke the plan as first written, with the fix now in the specification and
the test or run that covers it. Rows A1 to A6 came up later, when the port behaviour was written out
in full, row A7 in the first global route of the full slice, row A8 in the sign-off of run r21, row
A13 in the clock tree's spread after routing (runs r27 to r30), row A14 in the ECO's repair of clock
slew (run r32), and rows A15 to A20 in release 1.3's rework of the reset handshake between the two
clocks and of the scan enable's timing, A18 and A19 while that rework was proved. They were handled
the same way.

===  ==========================================  ========  ================================  ======================
Row  Failing case                                Severity  Fix                               Covered by
===  ==========================================  ========  ================================  ======================
O1   A bundle has a convert and an FMA, both     medium    A younger landing in or before    case replay
     writing r1. During t+7 the convert is in              an entry's write cycle cancels    ``collide`` (one
     C4 and the FMA in C1, and both write at               the entry's write. A legal        bundle with every unit
     its end. Neither the cancel rule nor the              schedule sets no flag.            writing r1, every read
     tie rule applied, so r1 could keep the                                                  checked), ``bypass``
     convert's value.
O2   An FMA at t and an add at t+2 both write    low       The later-issued op wins a tie,   case replay
     r1 and both land at t+5. Neither cancelled            the permute input wins against a  ``collide`` (every
     the other, so r1 changed again in t+10                unit, the loser is never          pair of units tying on
     with no landing, and the scoreboard and               written, and ``write_collision``  one register)
     the file disagreed.                                   is set. The model does the same.
O3   A slice running load and store every other  low       The bench prints                  case replay
     cycle still reaches the full-rate total of            ``slot_rate_permille``, the       ``workload``
     lane operations.                                      least of the five slots' checked
                                                           ops per 1,000 steady cycles, and
                                                           the limits hold it at 1,000 or
                                                           more.
L1   Dense FMAs, a take at T, a return at T2     high      A take drains again only the      case replay
     and a take at T2+1. Draining every pending            re-injections with T2+d > T3,     ``interrupt`` (takes 1
     re-injection gave five FMA entries against            with the offset T2+d-T3. One      to 4 cycles after a
     four, one of them at offset 0.                        with T2+d = T3 lands. Offsets     return, register state
                                                           stay 1 to L-1 and nine entries    compared bit for bit)
                                                           suffice.
L2   With toggle handshakes, a ring reset alone  high      Four-phase level handshakes that  the reset runs
     after an odd number of UPDATEs made the               reset to idle on both sides.
     core apply the holding register's reset               Each reset reaches the other
     value, which changed the scale with no                domain through a synchronizer,
     UPDATE sent. After a ring reset, CAPTURE              the core sends its status again
     returned cleared flags while the core's               after a ring reset, and the fate
     were set.                                             of every transfer at each reset
                                                           is specified.
L3   ``rst_n`` falls in cycle R while the        medium    The queue takes a reset delayed   case replay ``reset``
     registered ``dma_req_ready`` is still 1,              by one register while the ready   (a DMA request in
     so a DMA write is accepted in R and lost              flop takes ``rst_n``. A request   every cycle around the
     at the same edge. Masking ready needs 640             accepted in the first reset       reset edge), the reset
     + 520 + 35 ps, more than a cycle.                     cycle is discarded and gets no    runs
                                                           response.
L4   An UPDATE clears a flag in ring cycle k,    medium    For 12 ring cycles after an       the ring run (CAPTURE
     but the clear reaches the ring side's copy            accepted UPDATE the slice         at 11 cycles refused,
     only at about k+4. A CAPTURE at k+1 still             refuses a CAPTURE or UPDATE       at 12 exact, a refused
     reads the flag, and a second UPDATE at k+1            aimed at it, forwards a SHIFT     UPDATE)
     comes before the first is acknowledged.               with data 0 and sets
                                                           ``ring_overrun``.
L5   Drain-store tags sit behind a gate enabled  low       Every gate over synchronously     case replay ``reset``
     only by drain writes. A core reset during             reset flops has the reset in its  (reset during a
     a handler never clocks them, and a later              enable.                           handler, then a new
     return re-injects stale entries.                                                        take and return), the
                                                                                             four-state simulation
                                                                                             after reset
B1   ``scan_out`` keeps the 640 ps output        medium    Every chain starts and ends in    the CI floorplan
     budget in ``func``. After about 300 ps of             the control band, within 30 um    check, sign-off timing
     clock insertion at SS and 118 ps of                   of its scan pins.                 at both corners
     clock-to-QN only about 45 um of route is
     left, and a chain ending in the memory
     band misses by about 160 ps.
B2   Slice k's west edge abuts slice k-1's east  medium    ``ring_clk`` and ``ring_rst_n``   the CI floorplan check
     edge, which carries only ring outputs, so             are on the top edge, and only
     nothing can drive a ``ring_clk`` or                   ring data crosses the long
     ``ring_rst_n`` pin placed there.                      edges.
B3   The SRAM view is typical only (0.7 V, 25    low       The SDC derates the SRAM by 1.45  sign-off timing at
     C). Scaled by the kit's own SS/TT flop                late at SS and 0.70 early at FF.  both corners, with the
     ratio of 1.38 to 1.48, clock to ``rd_out``            SRAM figures are marked as        load path in the SS
     is 300 to 323 ps, not the 240 ps that a               estimates, and hold buffers at    report
     10% derate gives. At FF the view's 50 ps              the SRAM inputs are expected.
     hold plus 8 ps of uncertainty exceeds the
     flops' clock-to-QN.
A1   The ring could only return the last         high      CAPTURE and UPDATE carry a slice  the ring run (counts 0
     slice's status, and an UPDATE could not               count in ``data[31:24]``, which   to 3)
     address one slice.                                    each slice decrements. The slice
                                                           that sees count 0 answers and
                                                           forwards a SHIFT.
A2   A DMA write had no completion, so a load    high      Every request, writes included,   case replay ``dma``
     could read old data after the DMA engine              gets one response, in request
     took the write as done.                               order. A load issued in or after
                                                           the cycle of a write's response
                                                           sees the write.
A3   A core reset could end before the ring      medium    The core holds its reset          the reset runs
     side saw it, so an abandoned UPDATE was               indication until the ring side
     applied after the reset.                              acknowledges it. The ring side
                                                           refuses CAPTURE and UPDATE aimed
                                                           at the slice while it sees the
                                                           reset and for 12 ring cycles
                                                           after.
A4   An add and a load of one bundle writing     low       The load wins and                 case replay
     the same register land in the same cycle,             ``write_collision`` is set.       ``collide``
     with no defined winner.
A5   Ring pins on the abutting long edges were   medium    Each ``ring_out`` bit sits at     the CI floorplan check
     not required to line up, so abutted slices            the same y, on the same layer     and ``make abutment``
     could leave ring bits open.                           and with the same width as its    (two abstracts side by
                                                           ``ring_in`` bit. The floorplan    side, and a negative
                                                           script places them so.            run with one ring pin
                                                                                             moved by one track)
A6   A result just below the smallest normal     medium    The flush decision is taken on    case replay ``units``,
     had two readings. 0x3F7FFFFF * 0x00800000             the exact result before           the model's self-test
     could give 0x00800000 (flush after                    rounding, for FP32 and FP16
     rounding) or 0 (flush before).                        results.
A7   The drain stores decoded the restore count  high      Each slot's match is a register   every bench run, runs
     combinationally, and the match fed the                loaded from the slot's next       r11 and r13
     load chain at the bottom of the column and            state and the next restore
     the scoreboard at the top in one cycle.               count.
     The global route overflowed and setup
     missed by 273.9 ps.
A8   In the sign-off of run r21 the worst setup  high      ``rst_n`` is sampled by a         the reset runs
     path ran from ``rst_n`` at the top edge to            register at the top edge and      (``reset``,
     ``lsu.access_enable[1]`` and missed by                registered once more in each      ``core_reset``,
     48.2 ps in ``func`` at SS, with 52                    band, so the core domain sees it  ``ring_reset``) and
     endpoints failing. ``rst_n`` fed 189 flops            two cycles late. Every reset      the four-state
     (the count of run r05) down the 271 um                rule is stated for that internal  simulation after
     column within the 487.5 ps that the 640 ps            reset, and the ring-side figures  reset, at the new
     input delay leaves.                                   are derived again with it.        latency
A9   The stock tree builder put the clock gates  high      The clk tree is built by          measure_targets, which
     on a tree of their own and balanced it                structure: a spine and binary     holds the spread to 60
     against the registers with chains of delay            trunk down the centre line, tap   ps at SS and fails on
     buffers. In run r21 the clk insertion                 drivers, band taps, gates copied  r21 (164.9 ps) and on
     delay ran from 300.6 to 465.5 ps at SS,               and placed by their registers,    r27 (84.2 ps); runs
     capture clocks came about 100 ps after                matched group buffers and leaves  r22 to r27
     launch clocks, and hold missed by 88.8 ps             of up to 16 registers.
     at sign-off.
A10  A chain register at SDFHx1 drove 29.3 fF    medium    SDFH x1 to x4 and the clock       sign-off electrical
     of bypass fan-out at 375 ps of slew,                  gates may be sized after the      check; runs r22 to r24
     because scan flops were kept from the                 scan swap, and slew and           to the tree
     resizer. Sign-off counted 478 pins over               capacitance are repaired with
     the 0.32 ns slew limit at SS in r21.                  10% margins at placement, after
                                                           the tree and at global route.
A11  The placer built none of the plan's bands.  high      Synthesis buffers are removed     runs r23 to r26 at
     In r21 and r23 the add lanes sat in the               before placement, and the         global route; the
     control band and the operand registers                resizer buffers the nets by       closing run r27
     spread over the whole column. In r23 both             their placed loads. Overflow
     register files fell in the west half, and             before the iterations fell to 84
     the global route overflowed 24,335 times              (r26). The bands stay unbuilt:
     before its iterations. Synthesis had put              seeds and lane fences made the
     6,434 buffers on the select and source                overflow worse (r24 to r26).
     nets, placed between scattered loads.
A12  Ten clock gates' SE pins on one scan_en     medium    Each clock gate takes scan_en     sign-off electrical
     net ended at 335 ps of slew at SS after               from the buffered scan_en net     check; runs r28 and
     two ECO rounds (r28). The tree moves each             whose scan flops lie nearest,     r29
     gate to the centre of its leaves and its              after the tree places the gates.
     copies take the synthesized gate's SE                 The ECO splits loads still over
     net, so SE wires ran up to 60 um, and                 the limit on the extracted route
     repair_design, judging by its wire                    onto a buffer halfway from their
     estimate, saw about 250 ps and left them.             driver.
A13  With A9's tree the clk spread was 91.3 ps   high      After the tree is built, each     measure_targets, which
     at SS on r29's final database. The cells              level in turn (tap drivers,       read 91.3 ps on r29's
     of a level drove different loads (gates               taps, gates, leaves) takes the    final database and
     and group buffers 24 to 56 ps of delay),              cell size and threshold voltage   43.7 ps on r32's
     and routing added about 17 ps in the                  that brings its registers         route; runs r31 and
     trunk, whose branches of one length read              nearest one arrival, with the     r32
     7.5 and 14.3 fF of wire.                              clock slew held to 60 ps at SS.
                                                           The upper tree is routed at
                                                           double spacing on M4 to M7.
A14  On r32 the spread was 31.5 ps at the tree   high      The ECO sizes up the leaf's       measure_targets, which
     and 43.7 ps routed, but 69.6 ps on the                driver to the smallest size of    read 69.6 ps on r32's
     final database. The ECO had put a clock               its own function and threshold    final database and
     buffer in front of one register whose                 voltage that brings every pin it  44.9 ps on r33's
     clock pin read 70.1 ps of slew, and that              drives within the slew limit,
     register became the latest by 26 ps.                  and splits a leaf only where the
                                                           largest size fails.
A15  A ring reset comes in ring cycle N of a     high      The synchronizer that the         bench ``ring_reset``
     long core reset, and an UPDATE follows in             refusal reads is no longer        and ``core_reset``
     N+1. The ring reset had cleared that                  cleared by the ring reset. The    runs, fault
     synchronizer, so the UPDATE was answered              acknowledgement to the core has   ``core_reset_sync_
     as applied, and dropped when the                      its own synchronizer, which the   cleared``
     synchronizer caught up. The scale read 0.             ring reset clears.
A16  Core resets of 3, 1 and 3 cycles, 14 ns     high      The indication rises only while   bench ``core_reset``
     apart. The core took the acknowledgement              the acknowledgement is low, and   run (the burst),
     of the first as the answer to the second              a reset that meets a high one     fault
     and third indication, which the ring side             waits. The core's                 ``reset_ack_any``
     never sampled, so a CAPTURE in the 12th               acknowledgement synchronizer is
     ring cycle after the last rise was served.            not cleared by its reset.
A17  Ring-side flops at power-up values with     high      The core acknowledges every       ``formal/ring_power_up
     ``update_request`` high, and a ring reset             request it sees and applies only  .sby`` at the func
     after the core's. The acknowledgement and             one that rises after its reset    clock ratio, and its
     the request fell together and crossed                 round has ended, whatever order   tasks on the earlier
     apart, so the core applied a word that                the levels fall in.               RTL, which fail
     was never sent and read scale 29.
A18  A one-cycle core reset at power-up, with    medium    The indication is released, and   ``formal/ring_power_up
     the core's uncleared synchronizers                    the round ends, no earlier than   .sby``
     holding power-up values. The indication               two cycles after the reset.
     was released on a stale acknowledgement
     and a stale request edge was applied.
A19  A reset that waits for the previous         medium    A separate reset level, high      bench ``core_reset``
     acknowledgement leaves the refusal to the             from the reset until the          run (the burst)
     guard alone, and a ring reset clears the              indication is released, is what
     guard. An operation in the first ring                 the ring side refuses on.
     cycle after the ring reset was served
     while the core was in reset.
A20  ``scan_en`` held by case analysis in both   medium    Sign-off's shift mode leaves      sign-off's slack check
     sign-off modes, so no path from it to the             ``scan_en`` free and times its    in shift, run r40
     scan enables and clock-gate test enables              4 ns budget on ``clk``. Its path
     was timed at SS or FF.                                into the ring chain is a
                                                           crossing, bounded by the shift
                                                           period.
===  ==========================================  ========  ================================  ======================

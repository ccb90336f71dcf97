===============================
Drumlin-VEU slice specification
===============================

Drumlin-VEU is one 64-bit slice of the vector execution cluster in a clustered VLIW DSP core for 5G
baseband. The core places eight slices side by side to form its 512-bit vectors, and the SoC has 16
cores. The slice is one flat hard macro, ``veu_slice``, on ASAP7. Its core clock ``clk`` runs at
860.16 MHz, seven times the 122.88 MHz sample rate, and the SDC uses a period of 1162.5 ps, a little
under the exact 1162.57 ps.

The pipeline is exposed. The compiler schedules every result to a fixed cycle, and the core never
stalls the slice but issues multi-cycle no-operations instead, much like the YHFT-D4 in "VLIW
simultaneous multithreading DSP design", section 2.1.2. Every cycle the slice takes one decoded
bundle from the core's dispatch stage, and it sustains two FMAs, two adds and two conversions (one of
each per FP32 lane), a 64-bit load and a 64-bit store per cycle. What is seen at the ports and in
the registers, with the outcome wherever requests meet, is specified in ``doc/interface.rst``.

The slice has one parameter, ``LANES``, the number of FP32 lanes (1 or 2, where 1 would mean sixteen
slices per core). Everything here is for ``LANES = 2``. We keep the macro flat because the bypass
loop, from every result stage to every operand register, touches every unit, and the plan expected
it to set the frequency. A partition edge would cut straight through it and put a port budget on
that loop.

Pipeline
========

A bundle presented at the ports in cycle t moves through the stages below. Every op of a bundle is
in the same stage in the same cycle.

=====  =======  ==========================================================================
Stage  Cycle    Work
=====  =======  ==========================================================================
I      t        The bundle arrives 640 ps into the cycle and is registered in the issue
                register at the top edge.
S      t+1      The scoreboard gives each source field a registered one-hot select. Load
                and store addresses are decoded to bank and row.
R      t+2      The operand muxes (one-hot AND-OR over 16 register entries and 12 bypass
                sources) load the operand registers. The SRAM inputs are registered.
E      t+3 on   FMA E1 to E4 in t+3 to t+6, add E1 and E2 in t+3 and t+4, convert E1 in
                t+3. Loads and stores access the SRAMs at the end of t+3.
C               Result chains, one 64-bit register per stage.
W      t+7      Common write stage. The register file is written at the end of t+7.
=====  =======  ==========================================================================

A result of latency L is visible to bundles issued at t+L or later, and bundles issued at t+1 to
t+L-1 read the old value. Visible means that the result sits in its unit's first chain stage C1
during the consumer's R stage, so C1 is loaded at the end of t+L+1. Each chain holds its result until
W, so that every unit writes the file in the same stage.

==================  ===  ==========================================  ============  ===========
Source              L    C1 loaded at end of                         Chain stages  Writes from
==================  ===  ==========================================  ============  ===========
FMA                 5    t+6                                         C1            C1
Add                 3    t+4                                         C1 to C3      C3
Convert             2    t+3                                         C1 to C4      C4
Load                3    t+4 (SRAM data out in t+4)                  C1 to C3      C3
Permute input at p  0    P1 at end of p+1, after port register P0    P1            P1
==================  ===  ==========================================  ============  ===========

That gives 11 chain stages plus P1, which are the 12 bypass sources. The front stages I and S are
shared by producer and consumer, so they cost no latency.

Writes happen in issue order while results become visible in latency order. A chain entry whose
register gets a younger landing in or before its own write cycle therefore has its write cancelled,
and the file always ends up with the newest landed value. Two landings on one register in the same
cycle are a tie. Ties are resolved by a fixed priority and set the sticky flag ``write_collision``,
while a legal schedule sets no flag.

Scoreboard and bypass
=====================

Every chain position carries a live bit and the destination register of its result. Small tag pipes
carry each op's destination from R to the stage before C1, so the landings at the next edge are known
a cycle ahead. In the S stage each source field is compared with the next state of the chain tags.
The match gives a one-hot select of the chain position (or P1) that will hold the register during the
R stage, or of the register-file entry when no live entry matches. A younger landing kills every older
live entry for its register, so at most one entry matches. The select is registered next to the
operand muxes, and the R stage holds only the AND-OR.

We considered the count-down tracking of "Research on instruction issue mechanisms of embedded
processors based on resource reuse" (Zhejiang University master's thesis), section 2.3.1, where each
in-flight result carries a counter of its remaining cycles and the counter with the stage information
chooses the bypass path. With fixed latencies and chains that shift every cycle, a result's position
in its chain is exactly its count, so the tag match chooses the same source in every cycle. It needs
no counters beside the chain itself, and cancelled entries and re-injected results need no extra
state.

The plan expected the loop from a chain register along the column to an operand register to set the
frequency. In the layout of release 1.3 it keeps +526.0 ps of slack at SS, and the paths that limit
the clock are inside the units (see `Paths that limit the clock`_). The loop takes no timing exception, and
the SDC groups it as path group ``bypass`` (chain and P1 registers to operand registers). Lanes
never mix, so each lane has its own 32-bit bypass network in its own half of the column. Each lane
has seven operand registers, for FMA a, b and c, add a and b, convert, and one shared by the store
data and the permute send. The FMA operand registers feed the Booth encoders directly.

Units
=====

Each unit is two FP32 lanes wide. Arithmetic is IEEE binary32 with round to nearest even, subnormal
inputs and results (FP16 too) flushed to zero and the default NaN. Conversions round to nearest even
and saturate. Every lane result carries five exception flags, which are ORed into the sticky status.
The exact rules are in the interface specification.

=======  ==========================================  ==========================================
Unit     Operations                                  Stages
=======  ==========================================  ==========================================
FMA      a*b+c with either sign on the product and   E1 Booth encode and tree, addend alignment.
         on the addend, or the product alone with    E2 end of the tree and 3:2 with the
         either sign, rounded once                   addend. E3 carry-propagate add and
                                                     leading-zero anticipation. E4 normalize,
                                                     round and special cases.
Add      add, subtract, min, max, compares           E1 compare, swap and align. E2 add,
                                                     normalize and round.
Convert  FP32 to and from 16-bit fixed point scaled  E1
         by 2^scale, FP32 to and from FP16
=======  ==========================================  ==========================================

Register file
=============

The file holds 16 registers of 64 bits in two banks. Bank i holds lane i of every register, so each
bank sits with its lane. It is built from flip-flops with one clock gate per register, and its reads
are part of the R-stage AND-OR. The seven operand muxes are the file's seven read ports
(FMA 3, add 2, convert 1, and one for the store or the permute send). A bundle with both a store and
a permute send reads the store's source once and sends that value to the permute unit. There are five write ports (FMA, add, convert, load and
permute input). Every register reads zero after a reset, but the file's flops have no reset. A
16-bit written mask, cleared by the reset, keeps the scoreboard from selecting a register that has
not been written since, so its AND-OR term is zero. This keeps ``rst_n``, which arrives 640 ps into
the cycle, off a thousand flops.

Memories, load/store and DMA
============================

Four ``fakeram_256x64`` macros behind the wrapper ``veu_sram_bank`` hold the slice's 8 KB share of the
core's vector data memory, 1,024 words of 64 bits. The word address is 10 bits, with the bank in
``addr[9:8]`` and the row in ``addr[7:0]``, so that the compiler and the DMA can ping-pong whole
banks. Loads and stores both access the SRAM at the end of t+3, so memory order is issue order. A
load and a store of one bundle in one bank are a scheduling error. The load is performed, the store
is dropped and ``bank_conflict`` is set.

DMA requests wait in an in-order queue of four entries with a registered ``dma_req_ready``. The queue
head takes its bank only in a cycle in which no load or store of the slice accesses it, so the slice
never waits for the DMA, and a slice access and a DMA access never meet on a bank. Every request,
writes included, gets exactly one response, in request order, so the DMA engine knows when a write
has reached the SRAM.

Interrupt drain and restore
===========================

``int_take`` in cycle T means that bundle T and those after it belong to the handler. An op issued at
t with t+L > T is in flight. When its result reaches C1 it goes into the drain store instead of
becoming visible, tagged with its unit, destination and offset d = t+L-T (1 to L-1). Results that
are already visible keep shifting and are written as usual, loads and stores in flight still access
memory, and permute sends complete. ``int_return`` in cycle T2 means that bundle T2 continues the
interrupted stream. Each drained result is re-injected into its unit's C1 so that it becomes visible
to the bundle issued at T2+d, exactly as it would have been to bundle T+d.

A unit has at most one in-flight result per offset, so the drain store has nine 64-bit entries (FMA 4,
add 2, convert 1, load 2). A take at T3 soon after a return drains again only the re-injections that
would become visible after it (T2+d > T3), with the new offset T2+d-T3. A re-injection with T2+d = T3
has landed and goes ahead, so no offset is ever 0 and nine entries stay enough. Results on
``prm_in_*`` are never drained, since the core's permute unit holds its own. The core guarantees that
every handler op has landed by T2, that no second take comes before the return, and that take and
return never come in one cycle. The interface specification gives the outcome when a guarantee is
broken.

Ring, configuration and status
==============================

Configuration and status sit on a 32-bit daisy-chained ring on ``ring_clk`` (100 MHz, asynchronous to
``clk``). The ring enters on the west edge from one neighbouring slice and leaves on the east edge to
the other, through one ring register per slice. CAPTURE and UPDATE carry a slice count in
``data[31:24]``, which every slice decrements. The slice that sees count 0 answers and forwards a
SHIFT, so a ring controller can read or write any single slice.

Configuration (the 5-bit fixed-point scale) and status (eight sticky flags) live in the core domain
in ``veu_config_status``, and the ring register in ``veu_ring_node``. They cross in both directions by
four-phase level handshakes through two-flop synchronizers behind the wrapper ``veu_sync``. The core
sends its status word over and over, each time sampled afresh, and the ring side answers CAPTURE from
its last copy. An UPDATE is held behind a level request until the core acknowledges it, and the core
applies it whole in one cycle, and only on a request that rises after the core's own reset round
has ended. Both sides reset to idle, so a reset can withdraw a request but never create one. The ring cannot stall, so the ring side refuses operations that target the slice for 12
ring cycles after an accepted UPDATE, which is longer than the handshake round trip, and records the
refusal in ``ring_overrun``.

Clocks, resets and modes
========================

==============  ======  ==================================================================
Name            Kind    Notes
==============  ======  ==================================================================
``clk``         clock   1162.5 ps in ``func``, 10 ns in ``shift``. Setup uncertainty 35 ps,
                        hold 8 ps.
``ring_clk``    clock   10 ns in both modes. Setup uncertainty 300 ps, hold 8 ps.
``rst_n``       reset   Core domain, active low, synchronous to ``clk``.
``ring_rst_n``  reset   Ring domain, active low, synchronous to ``ring_clk``.
``func``        mode    ``scan_en`` = 0.
``shift``       mode    ``scan_en`` = 1, both clocks at 100 MHz.
==============  ======  ==================================================================

Timing holds at SS (0.63 V, 100 C) with OCV and at FF. The only timing exceptions are on the
crossings between ``clk`` and ``ring_clk``. Every crossing passes a synchronizer or is held stable by a
handshake, so each direction keeps a maximum delay of one core period, counted without clock latency,
and has no hold check, since the two clocks have no phase relation. In ``shift`` sign-off leaves
``scan_en`` free and times its 4 ns budget against ``clk``. Its path into the ring chain, on
``ring_clk``, is a crossing too, bounded by the 10 ns shift period and with no hold check.

Resets are synchronous because the ASAP7 scan flops have no asynchronous reset. Each domain's reset
reaches the other through a synchronizer.

``rst_n`` arrives 640 ps into the cycle at the top edge, and the 487.5 ps that leave are too little
to reach every reset flop down the 271 um column (run r21 missed setup by 48.2 ps on such a path).
The slice therefore samples ``rst_n`` in one register at the top edge (``reset_sample_n``) and
registers it once more in each band (``reset_control_n``, ``reset_execute_n`` and
``reset_memory_n``). Every core-domain use of the reset takes its own band's register, so the core
domain sees ``rst_n`` two cycles late and otherwise behaves as if ``rst_n`` itself came two cycles
later. The interface specification states every reset rule for this internal reset, in its section
Reset, with the cycles at the ports.

A core reset (the internal reset low) returns the core domain to idle. The 16 registers read zero,
every in-flight op, drained result and pending permute send is discarded, the handler state, flags
and scale return to zero and the DMA queue is emptied. The SRAM contents are kept. The ring keeps
passing words, but the ring side refuses every operation that targets the slice while it sees the
core in reset and for 12 ring cycles after, so an UPDATE in flight is never applied after the reset.
The core holds its reset indication until the ring side acknowledges it, so even a one-cycle reset
is seen. The indication rises only while the acknowledgement of the previous one is low, so that an
acknowledgement always answers the indication it meets. A reset that comes earlier waits, and a
separate reset level, high from the reset until the indication is released, is what the ring side
refuses on, so the wait leaves no gap in the refusal. The ring side samples that level through a
synchronizer that its own reset leaves running, and acknowledges through one that its reset clears.
The core's synchronizers for the acknowledgement and the UPDATE request are not cleared by its reset
either, and the indication is released no earlier than two cycles after the reset, so that neither
holds a value from before the reset or from power-up when the core decides on it.

A ring reset (``ring_rst_n`` low) clears the ring register, its outputs, ``ring_overrun`` and the
refusal guard. The core domain is not affected. Bundles, DMA and permute traffic go on, and the
configuration and flags keep their values. The core sends its status again once the ring side runs,
so CAPTURE is exact again 12 ring cycles after the ring reset ends.

Transfers in flight when a reset starts end as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Transfer
     - Core reset
     - Ring reset
   * - Op of the bundle stream
     - Discarded, except a store whose access cycle is the first reset cycle or earlier
     - Not affected
   * - Drained result
     - Discarded
     - Not affected
   * - Permute send
     - Presented if due in the first reset cycle, otherwise discarded
     - Not affected
   * - DMA request in the queue, or accepted in the first reset cycle
     - Discarded, with no access and no response
     - Not affected
   * - DMA access already granted
     - Performed. Its response is suppressed if the internal reset is low in any cycle from the
       grant to the cycle before the response.
     - Not affected
   * - UPDATE on its way to the core
     - Never applied after the reset
     - Applied whole or not at all
   * - Status word on its way to the ring
     - Sent again after the reset
     - The ring-side copy is cleared and the core sends a new one

No port accepts a transfer while the logic behind it is in reset. Bundles, ``int_*`` and ``prm_in_*``
are ignored while the internal reset is low, ring operations are ignored while ``ring_rst_n`` is low,
and ring operations that target the slice are refused while its core domain is in reset. The one
exception is the first cycle of a core reset at the DMA port. ``dma_req_ready`` is a register, loaded
at the end of the cycle before the reset, so it still shows the queue's state in the first reset
cycle. The ready flop takes the internal reset and the queue a copy delayed by one more register, so
a request accepted in that cycle enters the queue and is dropped at the next edge, without an access
or a response. The DMA engine sees ``rst_n`` and must treat a request accepted two cycles after
``rst_n`` first goes low as lost.

Scan and clock gating
=====================

Every flop is on a scan chain. Eight core chains run on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``)
and one ring chain on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``). No chain mixes clocks, and no
chain ends on a synchronizer's first stage. The scan pins keep the 640 ps top-edge budget in
``func``, so every chain starts and ends in the control band within 30 um of its pins. After synthesis
our own odb script swaps the flops to SDFH and stitches the chains by placement. SDFH has only QN, so
the chains invert at every stage. ``scan_out`` is tied low in the RTL until then.

Clock gates are ICG cells behind the wrapper ``veu_clock_gate``, with ``scan_en`` as their test
enable. They sit at every pipeline-stage valid, every operand register, every register of the file,
the drain store and the DMA queue. A gate over synchronously reset flops has the reset in its enable,
so a reset reaches them whatever the gate's function enable is.

Floorplan
=========

The outline is four times taller than wide, because neighbouring slices abut both long edges. The
bands follow the data flow from dispatch at the top to memory, DMA and permute at the bottom.

==========  ========  ==========================================================================
Band        Height    Contents
==========  ========  ==========================================================================
Control     ~30 um    Issue register, scoreboard and select registers, interrupt control, scan
                      chain ends and the top-edge pins. Ring logic sits at both long edges
                      beside it.
Execution   ~140 um   Lane 0 in the west half, lane 1 in the east half. In each half the FMA
                      lane is at the top, the register bank, operand muxes, operand registers
                      and chains in the middle, and the add and convert lanes below. Store
                      data, permute send and the load chain sit on the centre line, since they
                      carry both lanes.
Memory      ~90 um    Two SRAMs stacked flush against each long edge, 0.576 um apart, pins
                      facing the centre (the west pair mirrored). Load/store, DMA and the permute edge registers
                      sit in the channel between them, above the bottom-edge pins.
==========  ========  ==========================================================================

The placer does not build these bands by itself. Left alone it put the add lanes in the control
band and the operand registers over the whole column (runs r21 and r23), and with the netlist of the
pipelined reset both register files in one half. Seeding each unit's registers in its band before
the first placement built the bands but did not help the global route, which overflowed as much or
more than with the free placement, so the placement is left free (runs r24 and r25). The reset band
registers are placed in the middle of their bands on the centre line.

The overflow had another cause. Synthesis splits every net of high fanout into buffer trees of about
ten loads by netlist order, so a select register that drives 64 mux inputs in both lanes fed buffers
whose loads lay anywhere in the column. The 6,434 such buffers, 14% of the cells, are removed before
the first placement, and the resizer buffers the nets again by their placed loads. The global route
then overflowed 84 times before its iterations, where it had overflowed 24,335 times (run r26).

The top edge carries the bundle, interrupt, scan, clock and reset pins, and the bottom edge the DMA
and permute pins. ``ring_in_*`` are on the west edge and ``ring_out_*`` on the east edge, near the top,
and each ``ring_out`` bit sits at the same y, on the same layer and with the same width as its
``ring_in`` bit, so that abutted slices connect. ``ring_clk`` and ``ring_rst_n`` come from the top edge,
because only ring data can pass between abutted slices.

The power grid has M1 and M2 rails, straps on M5, M6 and M7, and an M8/M9 mesh with the supply pins
on M9. The SRAM supply bars are reached by the M5 straps that pass over them. Signals route on M1 to
M7.

Clock tree
==========

The ``clk`` tree is built by our own script rather than by the stock tree builder, so that every
register sits at the same depth. From the ``clk`` pin a spine runs down the centre line to the middle
of the column. From there a binary trunk of equal branches reaches the centres of eight bands of
34 um, and each band centre feeds a tap in the middle of each lane half. A tap drives the clock gates
of its region and, for the ungated registers there, a group buffer in place of a gate. A gate or a
group buffer drives up to four leaf buffers, and a leaf buffer up to 16 registers within 20 um. So
every ``clk`` register has the spine, three trunk levels, a tap driver, a tap, a gate or group
buffer and a leaf ahead of it. The tap drivers sit between each trunk end and the taps of its band,
each with up to six taps within 24 um, because a trunk end by the register files would otherwise
feed up to 29 taps across its band, and the slow edge of that net made those registers the latest.

The synthesized clock gates do not fit that depth as they stand. The FMA's product stage has 227
registers behind one gate and most stages 32, and the gates were placed by their enable logic rather
than by their registers. So the script clusters each gate's registers into leaves, gives every group
of up to four leaves within 16 um a copy of the gate on the same enables, places each copy at the
centre of its leaves and sizes it to their count (ICGx1 for one leaf, ICGx3 to ICGx5 for two to
four), which keeps the gates' mean delays within 15 ps of each other. The group buffer for ungated
registers is a BUFx2, whose delay matches a gate's. A tap that would drive more than ten gates and
group buffers, as the taps by the register file would, is split into several taps, which the band's
tap drivers share. The SRAM clock pins are ungated sinks like the registers, so the SRAMs and the load
registers share insertion delay. ``ring_clk`` feeds only the ring logic at the long edges and is left
to the stock builder.

The structure gives every register the same depth but not the same delay, since the cells of a level
drive different loads. Once the tree is built, each level in turn, tap drivers, taps, gates and group
buffers, then leaves, is balanced by cell size and threshold voltage: every cell takes the size and
flavour (L, R or SL) that brings the late arrivals at SS of the registers below its driver closest to
one target for the whole tree, while the clock slew at SS stays within 60 ps at the pins it drives and
at its siblings' inputs. No cell is added. The root net, the trunk and the tap drivers' and taps'
nets are routed at twice the spacing, so that their capacitance does not depend on the
signal wires beside them: without that rule two trunk branches of the same length and layer read 7.5
and 14.3 fF after routing (run r30).

The stock builder put the gates on a tree of their own and balanced it against the register tree
with chains of delay buffers. In run r21 that spread the ``clk`` insertion delay from 300.6 to
465.5 ps at SS, and some capture registers were clocked about 100 ps after their launch registers,
which hold repair could not cover. The target for the built tree is at most 60 ps of spread across
all ``clk`` registers at SS, measured by ``scripts/measure_targets`` without derates, so that hold
repair only has data paths to pad.

Sizes and margins
=================

Each SRAM is 16.72 by 42 um, 702.2 um\ :sup:`2`, so the four take 2,809 um\ :sup:`2`. The 50,000
cells of the size table below come to about 5,500 um\ :sup:`2` by our estimate, and at 48% starting
utilization the core needs (5,500 + 2,809) / 0.48 = 17,310 um\ :sup:`2`, which at an aspect of 4:1
is about 66 by 263 um. The floorplan script repeats this from the synthesized cell area, taps
included, and rounds the width up to a multiple of 0.27 um so that the height is a whole number of
rows. A lane half is about 33 um wide. The two SRAMs on each side stack to 84 um, which with the
keep-out sets the memory band at about 90 um, and they leave a channel of about 32 um between them.
The execution band holds about four fifths of the cells (FMA, file, muxes, add, convert and chains),
which at 48% needs about 140 um of height, and the control band takes the rest.

The port budgets leave the following inside the slice. An output path has to fit the clock insertion
delay, about 300 ps at SS until the tree is built, and about 118 ps of clock-to-QN into what remains.

=====================  ================  ===============================================
Ports                  External delay    Left inside the slice
=====================  ================  ===============================================
Top edge in ``func``   640 ps            1162.5 - 35 - 640 = 487.5 ps. A ``scan_out`` path
                                         keeps about 70 ps of route (about 45 um), so chain
                                         ends stay within 30 um of the pins.
Bottom edge            520 ps in, out    607.5 ps. An output keeps about 190 ps of route,
                                         so the edge registers sit just above the pins.
Long edges             5 ns of 10 ns     4.7 ns after the 300 ps ring uncertainty.
Others in ``shift``    4 ns of 10 ns     5.965 ns on ``clk``, 5.7 ns on ``ring_clk``.
=====================  ================  ===============================================

The bypass loop has 1162.5 - 35 = 1127.5 ps at SS. The kit's SS tables give about 70 to 110 ps of
clock-to-QN for the chain register and 20 to 35 ps of setup for the operand register. The one-hot
AND-OR over 28 inputs is three gate levels of about 40 to 80 ps each (AO222 and OR4 at 20 to 80 ps of
input slew). That leaves about 740 ps in the worst case for wire, repeaters and skew over a route of
at most about 100 um within one lane half. These figures are planning estimates. The sign-off report
of path group ``bypass`` at SS gives the measured slack (see `Paths that limit the clock`_).

The kit's SRAM Liberty is typical only (0.7 V, 25 C), and the kit's own flops (DFFHQNx1 at light
load) slow by 1.4 to 1.5 times from TT to SS and speed up to about 0.7 times at FF. The SDC
therefore derates the SRAM by 1.45 late at SS and 0.70 early at FF, and by 10% the other way at each
corner. Clock to ``rd_out`` becomes about 316 ps at SS (218 ps typical), which leaves about 810 ps
from the SRAM to the load chain's C1. At FF the view's 50 ps hold plus 8 ps of uncertainty exceeds the
flops' clock-to-QN of about 34 ps, so the SRAM inputs get hold buffers. Every figure that rests on the
SRAM view, load path and SRAM hold included, is an estimate.

The flow repairs timing with margins that cover the gap between its own figures and sign-off's. On
the r21 route, the flow's routed and extracted setup slack at SS was -28.8 ps and sign-off's -48.2 ps
on the same database, a gap of 19.4 ps, so setup is repaired with 20 ps to spare. Hold read the same
in both (-88.8 ps at SS, -74.3 ps at FF). The tree is repaired with a 10 ps hold margin. From global
route on the margin is 20 ps, because hold moved by 11 ps from global route to the detailed route and
again by 11 ps through the ECO's reroute in run r27. Slew and capacitance are repaired with 10%
margins at placement, after the tree and at global route, because r21 still had 478 pins over the
slew limit at sign-off after a repair at global route without margin. The ECO repairs slew with a
20% margin on the extracted route and repeats its round once on the extraction of its own reroute,
since r27's reroute raised repaired pins by up to 17%.

Static IR drop is limited to 3% per rail, about 19 mV at 0.63 V, counting each SRAM as 2 mW. At most
35% of the cells may be SLVT, while LVT is unrestricted. The sign-off limits cap the cell count at
100,000.

Bypass path group
=================

Path group ``bypass`` holds every path of the bypass loop, which the plan expected to set the
frequency, from a result chain or P1 register to an operand register. In the netlists of runs r21,
r27 and r29 it has 768 startpoints and 448 endpoints, 32 bits of each register below in each of the
two lanes.

=============  ===================================================  ========  ==========
Side           Registers                                            Per lane  Both lanes
=============  ===================================================  ========  ==========
Startpoints    FMA C1, add C1 to C3, load C1 to C3, convert C1 to   384       768
               C4 and permute P1 (12 registers of 32 bits)
Endpoints      Operand registers FMA a, b and c, add a and b,       224       448
               convert, and the one shared by the store data and
               the permute send (7 registers of 32 bits)
=============  ===================================================  ========  ==========

Bit i of an operand register is reached from bit i of all 12 sources of its own lane and from no
other source bit, so the group holds 5,376 register pairs for setup and the same 5,376 for hold.
The permute send register behind the shared operand register is loaded one cycle later from that
register alone, so it is not a bypass endpoint. The group also holds the scan-in pin of an operand
register whose scan predecessor is a chain or P1 register (42 pins in run r21, 62 in r27 and r29). The chains are
stitched by placement, so that number changes from run to run.

No timing exception touches the group. The SDC has exceptions only between ``clk`` and ``ring_clk``
and from ``ring_rst_n`` into the core domain, none of them between two ``clk`` registers, so every
bypass path is checked against the next ``clk`` edge for setup and the same edge for hold.

``scripts/bypass_group`` loads a placed or routed database with the SDC in ``func`` and checks this.
It finds the sources of each operand register in its fan-in, which must hold only chain, P1,
register-file and select registers. It then requires every chain and P1 source to reach its operand
registers inside the group for setup and for hold, as a single-cycle check. On runs r21, r27 and
r29 it passes.
It fails when the P1 pattern is taken out of the group (704 startpoints) or when one operand
register gets a multicycle path.

The worst setup slack of the group at SS is +534.8 ps on the final database of run r34 (release 1.1,
after its ECO, extracted), from bit 29 of P1 to bit 29 of add a in lane 0. The report excerpt of run
r33 in ``runs/`` shows the same path, and r34's report of it is line for line the same. On runs r21,
r27 and r29 the group's worst slack was +384.6, +540.3 and +536.1 ps. In release 1.3 (run r40,
commit 5ac1953) it is +526.0 ps (``r40_bypass_ss.txt``).

Paths that limit the clock
--------------------------

In the layout the clock is limited inside the units, not by the bypass loop. The table is from the
layout of release 1.1. Release 1.3 was laid out again (run r40), and its worst setup path at SS is
of the second class, ``lane[1].fma.e3_magnitude[56]`` to ``lane[1].fma.e4_sticky`` with +11.1 ps.
We have not classified its other paths. The table groups the
setup paths with less than 100 ps of slack into classes and adds the SRAM paths and the bypass group
for comparison. Every figure is from sign-off's timing of run r34's final database (release 1.1,
commit b901a37) in ``func`` at SS. The first two classes and the bypass group come from its path
report (``build/signoff/veu_slice/timing/func/SS/setup.rpt``), which lists the five worst paths of
each group. The other classes come from the worst slack of every endpoint, which the same STA
session writes beside it (``sta.tsv``). Each endpoint is counted in the class of its own worst
path, so a path that ends where a worse class also ends is not seen.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Class
     - Worst path in run r34
     - Slack at SS
     - Endpoints below +50 ps
   * - Add E2 to add C1 (add, normalize and round)
     - ``lane[0].add.e2_effective_sub`` to ``lane[0].results.position[1].chain_data_q[14]``.
       The same logic reaches the flag-set register with +61.6 ps and the add drain store with
       +72.4 ps.
     - +16.7 ps
     - 28
   * - FMA E3 to E4 sticky
     - ``lane[1].fma.e3_magnitude[33]`` to ``lane[1].fma.e4_sticky``
     - +18.9 ps
     - 2
   * - Operand register to FMA E2 product rows (E1 Booth encode and tree)
     - ``lane[1].operands.field[0].operand_data_q[24]`` to ``lane[1].fma.e2_product_rows[27]``
     - +24.1 ps
     - 13
   * - Convert operand register to convert C1 (convert E1)
     - ``lane[1].operands.field[5].operand_data_q[4]`` to
       ``lane[1].results.position[7].chain_data_q[28]``. The same logic reaches the convert drain
       store with +66.6 ps.
     - +26.0 ps
     - 3
   * - Add operand register to add E2 (E1 compare, swap and align)
     - ``lane[1].operands.field[3].operand_data_q[27]`` to ``lane[1].add.e2_small[23]``
     - +44.8 ps
     - 1
   * - FMA E2 to E3 (carry-propagate add and leading-zero anticipation)
     - ``lane[1].fma.e2_product_rows[188]`` to ``lane[1].fma.e3_magnitude[10]``
     - +45.3 ps
     - 1
   * - FMA E3 to E4 significand
     - ``lane[1].fma.e3_magnitude[45]`` to ``lane[1].fma.e4_significand[19]``
     - +50.8 ps
     - 0
   * - FMA E4 to FMA C1
     - ``lane[0].fma.e4_guard`` to ``lane[0].results.position[0].chain_data_q[16]``
     - +78.1 ps
     - 0
   * - Operand register to FMA E2 addend row (E1 addend alignment)
     - ``lane[1].operands.field[0].operand_data_q[24]`` to ``lane[1].fma.e2_addend_row[43]``
     - +85.7 ps
     - 0
   * - SRAM write data, from the DMA queue head
     - ``lsu.dma_queue.head[0]`` to ``wd_in[62]`` of ``lsu.bank[3].sram.memory``
     - +433.0 ps
     - 0
   * - SRAM read data to load C1
     - ``rd_out[34]`` of ``lsu.bank[1].sram.memory`` to
       ``lane[1].results.position[4].chain_data_q[2]``
     - +453.7 ps
     - 0
   * - Path group ``bypass``
     - ``lane[0].results.prm_p1_q[29]`` to ``lane[0].operands.field[3].operand_data_q[29]``
     - +534.8 ps
     - 0

Every endpoint outside these classes has at least +107.2 ps of setup slack (``int_return`` to
``flag_set[7]``).
The SRAM figures are estimates, because they rest on the SRAM's typical-only timing view (see
`Sizes and margins`_). The first and third classes were the worst at global route too. At the end
of that stage in run r34, the flow's report at SS held four paths of add E2 to add C1 among the five
worst of group ``clk``, the worst with -30.5 ps (to ``lane[0].results.position[1].chain_data_q[0]``),
and ``lane[1].operands.field[0].operand_data_q[27]`` to ``lane[1].fma.e2_product_rows[27]`` with
-29.0 ps. Setup is repaired in the ECO, on the extracted route.

A faster grade would start from these classes, in the order of the table, and not from the bypass
loop.

Size
====

The cell counts below are planning estimates. They stay estimates until synthesis, and the first
synthesis count is recorded in the run records.

===============================  ======================================
Part                             Cells (estimate)
===============================  ======================================
FMA, two lanes                   13,000
Register file                    10,000
Operand muxes and bypass         9,000
Add, two lanes                   2,500
Convert, two lanes               1,200
Chains, scoreboard, drain store  4,500
Load/store, DMA, issue, ring     3,600
Buffers, clock gates, scan       6,000
Total                            about 50,000, with about 5,200 flops
===============================  ======================================

RTL freeze
==========

The RTL is frozen at commit 0e62c94, the first at which the global route of the full slice left no
overflow (run r13). From then on an RTL change needs a reason from a report, a review or a failing
test. The outline below is measured on that commit and replaces the planning figures above.

=============================  ==============================================================
Figure                         Value at commit 0e62c94
=============================  ==============================================================
Synthesized cell area          5,911.2 um\ :sup:`2` (46,008 cells)
Placed cell area               6,456.1 um\ :sup:`2` (47,233 cells, taps left out)
SRAM area                      2,809.0 um\ :sup:`2` (four fakeram_256x64 of 16.72 x 42.0 um)
Core                           67.77 x 271.08 um, 47.92% starting utilization, taps included
Die                            68.85 x 275.40 um
=============================  ==============================================================

One change has been made since, with its reason: the pipelined core reset (commit ae540ba), because
``rst_n`` to ``lsu.access_enable[1]`` was the worst setup path at sign-off in run r21 (design review
row A8). The outline stays as fixed at freeze. The netlist of that RTL has 46,737 cells and
5,994.6 um\ :sup:`2`, which fill the outline to 48.37% at the start.

Verification
============

The reference model in ``model/`` is a Python program. ``veu_fp.py`` is bit-exact for every operation,
``veu_model.py`` is cycle-exact at the ports (landings, ties, interrupts, memory, DMA, reset and
flags), and ``test_fp.py`` is its self-test, including the underflow-before-rounding rule.
``gen_cases.py`` runs the model cycle by cycle and writes the cases that the testbench replays, since
the bench takes no DPI. The cases are committed in ``tests/cases`` together with their generator.

Each case is a pair of text files, ``NAME.stim`` and ``NAME.expect``, with one line per core cycle and
hexadecimal fields separated by one space. The bench drives a stim line after the rising edge that
starts its cycle and compares the expect line just before the edge that ends it.

===========  ========================================================================
File         Fields of a line, in order
===========  ========================================================================
``.stim``    ``rst_n``, the FMA slot (valid, op, dst, src_a, src_b, src_c), the add slot
             (valid, op, dst, src_a, src_b), the convert slot (valid, op, dst, src), the
             load (valid, dst, addr), the store (valid, src, addr), the permute send
             (valid, src), ``int_take``, ``int_return``, the DMA request (valid, write,
             addr, wdata) and the permute input (valid, dst, data). 33 fields.
``.expect``  ``dma_req_ready``, ``dma_rsp_valid``, ``dma_rsp_rdata``, ``prm_out_valid``,
             ``prm_out_data``. A data field is ``-`` (not compared) when its valid is 0.
===========  ========================================================================

Header lines start with ``#`` and come before the first data line. ``# scale N`` gives the scale
that the bench sets by a ring UPDATE before cycle 0, ``# flags HH`` the sticky flags expected at the
end and read by a ring CAPTURE, ``# steady A B`` the steady window of the workload (cycles A to
B-1), and ``# note`` is free text. ``# capture N HH`` has the bench start a ring CAPTURE in cycle N,
which must be sampled by cycle N+24 and return the sticky flags HH. The case issues no unit op from
112 cycles before N until N+24, and no core reset falls from 140 cycles before N until N+52, so that
the answer is exact under the ring rules of the interface specification. ``# readout F S`` says that
the DMA responses after the first F come in groups of S, each of which must equal the first group
bit for bit. The bench resets the core right before cycle 0, so all registers are zero there. No
case reads a memory word it has not written, and final register state is made visible by stores and
DMA reads or by permute sends. A DMA request stays in the stim until the model accepts it.

The self-checking testbench ``tb/veu_slice_tb.sv`` is written from the interface specification. It
has twelve runs, which together must finish within 40 s.

================================================  ==================================================
Run                                               Content
================================================  ==================================================
case replay ``workload``                          FMA, add, convert, load and store slots busy every
                                                  cycle. Prints ``FIGURE slot_rate_permille N``, the
                                                  least of the five slots' checked ops per 1,000
                                                  steady cycles, and gives the activity for power.
case replay ``bypass``                            Every bypass source read by every operand, before
                                                  and at each stage. Each register is also read
                                                  while FMA C1 holds an older result, after idle
                                                  FMA slots that name it and while an FMA to it is
                                                  held.
case replays ``units``, ``exact``, ``saturate``   Unit corner cases, exact operations that raise no
                                                  flag, and conversions at scale 31.
case replay ``interrupt``                         A take in every cycle of a dense FMA schedule and
                                                  takes 1 to 4 cycles after a return, with each
                                                  run's registers and flags compared bit for bit
                                                  with the run without interrupts.
case replay ``dma``                               DMA reads and writes against bank traffic, a full
                                                  queue and access order.
case replay ``collide``                           Ties between every pair of units, bank conflicts
                                                  and broken interrupt guarantees.
case replay ``reset``                             Core reset with ops in flight, a handler active
                                                  and DMA requests in every cycle around it. Resets
                                                  of 1, 2 and 4 cycles after six cycles of FMA, add
                                                  and convert ops that raise flags, each followed
                                                  by a CAPTURE that must read no flag.
the ring run                                      Counts, CAPTURE and UPDATE, the scale under
                                                  traffic and the refusal guard.
``ring_reset``, ``core_reset``                    Each reset alone in mid-traffic, with an access in
                                                  the first cycle after it ends. A ring reset inside
                                                  a long core reset with an UPDATE in each of the
                                                  three ring cycles after it, a one-cycle core reset
                                                  followed by a ring reset and an UPDATE, and bursts
                                                  of short core resets with a CAPTURE in every ring
                                                  cycle, refused through the 12th ring cycle after
                                                  the last rise.
================================================  ==================================================

Every run starts with both resets and sends a CAPTURE in each of the first three ring cycles after
them. The core has sent no status word yet, so each answer must be a refusal or zeros (with
``ring_overrun`` set if an earlier one was refused), and an unknown bit fails the check.

The case replay ``reset`` with ``ring_reset`` and ``core_reset`` make up the reset runs. Sign-off runs
the bench on the RTL and on the netlists, with coverage and mutants, through the installed
``signoff`` command, configured in ``signoff/`` against the limits in
``signoff/veu_slice.limits.toml``. Our own scripts add a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after reset, the proofs in
``formal/`` (among them ``ring_power_up.sby``, in which the two halves of the ring handshake meet
through crossings of free delay from an arbitrary power-up state), and the floorplan
check ``scripts/check_floorplan``, which holds the placed design to the utilization, keep-outs, pin
sides, macro orientation, chains and routing layers above. CI runs the lock, design and bench checks,
the flow through global placement, the early sign-off check and the floorplan check on every landing.
The two results handed over with the macro are the SS timing report of path group ``bypass`` with
its worst slack and the ``interrupt`` run. The results of each run are recorded in ``runs/``.

Interrupt in a dense FMA schedule
---------------------------------

The ``interrupt`` case replay is the run that shows an interrupt leaving the register state
unchanged. Its program is 24 bundles long, and each bundle issues an FMA, an add, a convert and a
load over all 16 registers. Where it can, an FMA takes the result of the FMA issued five cycles
before it as operand a, so it reads that result in the cycle in which it becomes visible. A take at
bundles 4 to 24 therefore finds a result at each of the four FMA offsets, and with the add, convert
and load results all nine places of the drain store are in use.

The case plays the program 42 times from the same registers and memory. The first run has no
interrupt. In the next 29 a take comes in the cycle of bundle 0, 1 and so on, up to the fifth cycle
after the last bundle, in which its FMA lands, and in the last 12 a take at bundle 6, 12 or 18 is
followed by a second take 1 to 4 cycles after the return. Handlers are 1 to 10 cycles long. A
handler stores every register that it writes in its first cycles and loads the saved values back so
that the last one lands in the return cycle, as the core guarantees for its own handlers. In between
it converts from fixed point, takes min and max of normal numbers, multiplies by a power of two on
the FMA and loads constants, all of which raise no flag. Handlers of 1 to 3 cycles have no time to
restore a register and write none. A handler taken after bundle k sends the register that the FMA of
bundle k writes, which must still hold its old value.

Each run begins with a one-cycle core reset and the 16 registers loaded through the permute input,
and ends with the registers stored and read back by DMA. The bench compares the 16 words of every
run bit for bit with those of the run without interrupts (``# readout``), besides comparing every
output with the model's. A ring CAPTURE at least 112 cycles after each run's last op reads the
flags of that run alone, since the reset cleared them, and they must be those of the run without
interrupts, inexact and saturation (``# capture``, flags 18). The generator checks in the model that
every run ends with the registers and flags of the run without interrupts, that no handler op
raises a flag, and that 45 takes found all nine drain-store places in use.

``runs/interrupt_dense_fma.txt`` holds the bench's lines of this run on the RTL of commit 4491f90:
42 CAPTUREs with flags 18, 41 read-out groups equal to the first, 29,784 checks and BENCH PASS.
design.json lists the run as ``+case=interrupt``, and sign-off's gate-level simulation plays every
run that it lists on the synthesized and on the final netlist. On the netlist synthesized from the
same RTL the run passed from three random starts and from all ones. The final netlist of this RTL
has not been built, so the run has not been played on it yet.

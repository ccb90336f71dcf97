===================================
Drumlin-VEU slice integration notes
===================================

``veu_slice`` is one 64-bit slice of the core's vector execution cluster, a flat hard macro on
ASAP7 of 68.85 by 275.40 um. The core places eight of them side by side, with their long edges
abutted, to make its 512-bit vectors. Dispatch reaches every slice from the top edge, and the DMA
and the permute unit from the bottom edge. The only signals that pass between slices are those of
the configuration ring.

Every figure below comes from the final database of run r40 (release 1.3, after its ECO) unless it
names another source, and the open items at the end are those that stand after that run's
sign-off. ``make handoff`` writes the views and the clock and SRAM figures again from whatever final
database is in place, so the final database will renew them.

Hand-off views
==============

``make handoff`` writes every view from ``build/flow/final.odb``. The Liberty views are written in
one OpenROAD session a corner, with only that corner's libraries loaded, the routed parasitics read
for that corner, and the SDC read without its ``set_driving_cell`` line. A driving cell on the clock
port would otherwise add its own delay to every arc (23.3 ps at SS on run r29), which would hide that much
hold at the core. The abstract and the three Liberty views are also kept in ``views/``, and
sign-off's rebuilt check holds those copies equal to the ones just built.

=============================  ===========================================================
File                           Content
=============================  ===========================================================
``veu_slice.lef``              Abstract. Signal pins on M4 and M5, supply pins on M9, and
                               obstructions on M1 to M9 over the whole outline
``veu_slice_slow.lib``         Timing model at SS, 0.63 V, 100 C
``veu_slice_typical.lib``      Timing model at TT, 0.70 V, 25 C
``veu_slice_fast.lib``         Timing model at FF, 0.77 V, 0 C
``veu_slice.v``                Netlist of the final database
``veu_slice_CORNER.spef``      Routed parasitics for each of the three corners. The kit has
                               one set of extraction rules, so the three files are the same
``veu_slice.sdc``              Functional-mode constraints with the port budgets, drivers and
                               loads that the slice was built against
``final.gds``                  Layout. The kit's ``fakeram_256x64`` has no layout, so its four
                               cells are empty in the stream, and the core's stream needs the
                               same allowance
=============================  ===========================================================

The timing models were written with the SDC's derates in force, which are 5% of on-chip variation
on every cell and net and the SRAM's own derates (see `SRAM timing`_). The core should therefore
not derate the ``veu_slice`` cell again. Their setup and hold arcs at the inputs are single values
taken from an ideal edge at each pin, so they do not follow the slew of the core's driver, and a
slow edge at a pin costs the slice more than the views show.

Placing eight slices
====================

All eight slices are placed in the same orientation (R0), at the same y, at a pitch equal to the die
width of 68.85 um, so the row is 550.80 by 275.40 um. A slice must not be mirrored, because its
ring inputs are on the west edge and its ring outputs on the east edge.

=============  =====  =====  ==========================================================
Edge           Layer  Pins   Contents
=============  =====  =====  ==========================================================
Top            M5     107    Bundle, interrupt, scan, ``clk``, ``rst_n``, ``ring_clk``
                             and ``ring_rst_n``, at x = 18.86 to 49.99 um
Bottom         M5     276    DMA and permute exchange, at x = 20.21 to 46.63 um
West           M4     34     ``ring_in_op`` and ``ring_in_data``, at y = 235.68 to
                             267.38 um
East           M4     34     ``ring_out_op`` and ``ring_out_data``, at the same y as
                             their ``ring_in`` bits
=============  =====  =====  ==========================================================

Each ``ring_out`` pin has the same y, layer and width as the ``ring_in`` pin of the same bit, so
when two slices abut, slice k's ``ring_out_*`` pins meet slice k+1's ``ring_in_*`` pins directly
and need no routing. ``make abutment`` places two copies of the committed abstract side by side and
checks exactly this, and that no other pin of either copy touches the shared edge.

The ring runs from west to east. The ring controller drives ``ring_in_*`` of the westmost slice
(slice 0), and ``ring_out_*`` of the eastmost slice (slice 7) must return to the controller, since
CAPTURE answers travel on round the ring. Each slice adds one ring register, so a word takes eight
ring cycles from slice 0's inputs to slice 7's outputs. A CAPTURE or UPDATE carries a slice count
in ``data[31:24]`` that every slice decrements, so slice k is reached with count k.

The ring paths between neighbours are timed by the core's STA with the Liberty views. With
``ring_clk`` at both pins at the same time, the FF view of r40 leaves at least 110.6 ps of hold
margin across the abutment. That is the smallest clock to ``ring_out_data`` at the view's smallest
load over all its input slews (139.3 ps, bit 28), less the largest hold constraint of the same
``ring_in_data`` bit (28.7 ps). The core's tree may therefore clock a slice's ring up to about that
much later than its western neighbour's.

Clocks and insertion delay
==========================

``clk`` runs at 1162.5 ps and ``ring_clk`` at 10 ns, asynchronous to each other, both entering at
the top edge. The table gives the delay from an ideal edge at each clock pin to the slice's
registers, from the views sessions of ``make handoff`` on the r40 database
(``build/flow/reports/9_views_CORNER.txt``). The mean is the arrival that the port budgets count
from, and the earliest and latest registers are taken without the 5% derates. They equal the
``min_clock_tree_path`` and ``max_clock_tree_path`` values of the rising edge in the Liberty
views.

======  ==========  ==========================  ===============  ==========================
Corner  ``clk``     ``clk`` earliest to latest  ``ring_clk``     ``ring_clk`` earliest to
        mean (ps)   register (ps)               mean (ps)        latest register (ps)
======  ==========  ==========================  ===============  ==========================
SS      327.4       308.2 to 350.3              107.4            101.0 to 112.3
TT      249.9       233.5 to 269.5              80.7             74.9 to 85.3
FF      205.8       189.8 to 224.4              65.9             60.2 to 70.3
======  ==========  ==========================  ===============  ==========================

Sign-off times the pin through the SDC's ``BUFx4_ASAP7_75t_R`` driver, which adds that buffer's own
delay. On run r29 its mean arrivals of ``clk`` were 344.7 ps at SS, 263.8 ps at TT and 218.3 ps at
FF, 5 to 10 ps over the views' means of that run.

Port budgets
============

Each budget is the part of the cycle that the slice leaves to the core, outside its pins. It counts
from the mean arrival of the slice's clock at its registers, so the core's tree should clock the
registers that talk to a slice near that mean. The SDC names, for each clock, the register nearest
the mean at both corners as the reference pin of every port delay. In the SDC every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF, and the least input and output delay
is 0 ps on every port.

=======================================  ===========  ============  ===================  ==========
Ports                                    Edge         Clock         ``func``             ``shift``
=======================================  ===========  ============  ===================  ==========
``bnd_*``, ``int_*``, ``rst_n``          top          ``clk``       640 ps in            4 ns in
``scan_in[7:0]``, ``scan_out[7:0]``      top          ``clk``       640 ps in and out    4 ns
``scan_in[8]``, ``scan_out[8]``          top          ``ring_clk``  640 ps in and out    4 ns
``scan_en``                              top          ``clk``       held at 0            4 ns in
``dma_*``, ``prm_*``                     bottom       ``clk``       520 ps in and out    4 ns
``ring_rst_n``                           top          ``ring_clk``  5 ns in              5 ns in
``ring_in_*``, ``ring_out_*``            west, east   ``ring_clk``  5 ns in and out      5 ns
=======================================  ===========  ============  ===================  ==========

``scan_en`` also enables the ring chain on ``ring_clk``. In ``shift`` that path is timed as a
crossing, within the 10 ns shift period and with no hold check.

For example, at SS the core may take 640 ps from the edge at its launching register to a valid
``bnd_fma_valid`` at the slice pin, if that register is clocked near the slice's mean of 327.4 ps.
Seen from the ``clk`` pin instead, the input hold arcs of the views carry the slice's own insertion,
so inputs on ``clk`` must stay stable 81 to 217 ps after the edge at the pin at SS and 96 to 152 ps
at FF (r40's views).

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, and it arrives at the top edge under the same
640 ps budget as the bundle. The slice registers it by the top edge and once more in each band, so
the core domain sees it two cycles late, and one cycle low is enough. We call the delayed copy the
internal reset. While it is low the slice ignores bundles, ``int_*``, ``prm_in_*`` and DMA requests,
so the core's dispatch must count the two cycles: bundles presented in the first two cycles of
``rst_n`` low are still performed, and bundles in the two cycles after ``rst_n`` rises are ignored.
A reset clears the 16 registers, every result in flight or held for an interrupt, the handler state,
the sticky flags and the scale, and it empties the DMA queue. It keeps the SRAM contents and leaves
the ring running.

=======================================  =================================================
After ``rst_n`` rises                    First cycle in which the core may use it
=======================================  =================================================
Bundles and interrupt control            The third cycle with ``rst_n`` high
DMA requests                             The fourth cycle with ``rst_n`` high, when
                                         ``dma_req_ready`` can first be 1
Ring CAPTURE or UPDATE to the slice      18 ring cycles after ``rst_n`` rises
=======================================  =================================================

``dma_req_ready`` is a register, so it may still read 1 in the first cycle of the internal reset. A
request accepted in that cycle is discarded and gets no response, and the DMA engine, which sees the
same reset, must treat it as lost. The ring side sees a core reset within 3 ring cycles of ``rst_n``
falling and refuses operations aimed at the slice until 12 ring cycles after it sees the reset end,
so the ring controller should send the slice no CAPTURE or UPDATE from 3 ring cycles before
``rst_n`` falls until 18 ring cycles after it rises. A ring reset (``ring_rst_n``) clears only the
ring register and its outputs. A CAPTURE is exact again 12 ring cycles after it. The exact rules,
with an example cycle by cycle and the fate of every transfer in flight, are in the interface
specification (Drumlin-VEU slice at its ports), section Reset.

DMA
===

The DMA port is a valid and ready handshake into a queue of four requests, with a registered
``dma_req_ready``. A request is accepted in a cycle in which ``dma_req_valid`` and
``dma_req_ready`` are both 1. The queue head is granted when the slice's own loads and stores leave
its bank free, so the DMA never stalls the slice and the compiler should leave idle bank cycles
(the bank is ``addr[9:8]``). Every request gets exactly one response on ``dma_rsp_*``, writes
included, in request order and three cycles after its grant. The earliest response therefore comes
four cycles after acceptance, with ``dma_rsp_rdata`` holding the word read, or 0 for a write. The
write response tells the DMA engine that the word is in the SRAM, and a load issued in or after
the cycle of that response sees it. The cycle rules and a worked example are in the interface
specification, section DMA.

Interrupts
==========

``int_take`` and ``int_return`` come with the bundle at the top edge and act in the cycle in which
they are presented. ``int_take`` in cycle T hands bundle T and those after it to the handler.
Results of earlier ops that would land after T are held, and after ``int_return`` in cycle T2 each
lands at the same distance from T2 as it had from T, so the interrupted stream sees the same timing
as if there had been no handler. Loads and stores in flight still reach memory, permute sends issued
before T are still presented, and permute inputs are never held, since the permute unit keeps its
own.

The core must let every handler op land by T2, so the handler's last FMA is issued by T2-5, its
last add or load by T2-3 and its last convert by T2-2. It must not take a second interrupt before
the return or present take and return in one cycle, and the slice ignores such a request and sets
``int_error``. A new take may follow a return in any later cycle, even while held results are still
landing. The rules and a worked example are in the interface specification, section Interrupts,
and the drain and restore logic is described in the specification (Drumlin-VEU slice
specification), section Interrupt drain and restore.

Supplies and IR drop
====================

The slice has one supply, ``VDD`` and ``VSS``, with four pins each on M9. Each pin is a strap 1.6 um
wide from y = 2.151 to 273.249 um. The ``VSS`` straps start at x = 3.74, 19.94, 36.14 and 52.34 um
and the ``VDD`` straps 2 um to the east of each. Because the abstract obstructs M1 to M9 over the
whole outline, the core's grid has to reach these straps from above, through V9.

The r40 sign-off found a static drop of 0.79% on ``VDD`` and 0.78% on ``VSS`` with ideal supplies
on the four pins of each net, on the workload case at TT (35.0 mW in all). The specification's
limit of 3% per rail covers the slice and the core together, since their drops add, so the core's
grid has about 2% left between its bumps and these pins.

SRAM timing
===========

The kit gives the ``fakeram_256x64`` timing view at the typical corner only (0.7 V, 25 C). The SDC
therefore scales the SRAM by the kit's own flop ratios and by 10% the other way, as the
specification derives in its section Sizes and margins. Every figure in this section rests on that
view and is an estimate.

The table gives the SRAM's derates in the SDC and what the views sessions of ``make handoff``
measured on the r40 database. The slacks are the worst of the read path from the SRAMs to the load
chain and of setup and hold at the SRAM inputs.

======  =====  =====  ===============  ==========  ============  ============
Corner  Late   Early  Clock to         Read path   Input setup   Input hold
                      ``rd_out`` (ps)  slack (ps)  slack (ps)    slack (ps)
======  =====  =====  ===============  ==========  ============  ============
SS      1.45   0.90   316.1            +448.4      +416.5        +83.0
TT      1.10   0.90   239.8            +627.2      +617.7        +38.3
FF      1.10   0.70   239.8            +682.8      +734.2        +9.5
======  =====  =====  ===============  ==========  ============  ============

The SRAM paths stay inside the slice. The least hold slack at FF is at a write data input, after
the hold buffers of global route and the ECO (r21 missed by 19.6 ps at the write data inputs).

Releases
========

Release 1.3 is a new layout of the RTL, run r40, which carries both changes since 1.1. It is not an
ECO, so its abstract and Liberty views are new, though the floorplan, pins and outline are those of
1.1. A floorplan built on an earlier release must take the new abstract.

=======  ===================================================================
Release  Change against the one before
=======  ===================================================================
1.1      Commit b901a37, signed off by run r34
1.2      Convert op 00 of a NaN gives -32768 (0x8000) with invalid, for
         quiet and signaling NaNs of either sign, at every scale and in
         both lanes, where 1.1 gives 0 with invalid. A functional ECO on
         1.1's database (run r35), signed off at commit cc08be0 by run r37
1.3      The reset handshake between ``clk`` and ``ring_clk``. Every core
         reset is refused at least through the 12th ring cycle after
         ``rst_n`` rises, also when a ring reset comes during it or the
         resets come in a burst, and no reset or power-up order applies
         an UPDATE that was never sent. ``scan_en`` is timed in
         ``shift``
=======  ===================================================================

The service cycles after a core reset are those of the table in section Reset, except that a
reset that begins while the ring side still acknowledges the previous one is served again from the
18th ring cycle after ``rst_n`` falls, and one that a ring reset meets from the 16th ring cycle
after the ring reset. The interface specification gives the rules, section Reset. The 1.2 ECO's
script and patch stay in ``eco/`` with ``signoff/veu_slice_eco.toml``, for the 1.2 build at commit
a6785e3, and the new layout does not use them.

Reference model
===============

The reference model is the Python program in ``model/``. ``veu_fp.py`` computes every unit
operation bit-exactly, and ``veu_model.py`` holds ``SliceModel``, which is cycle-exact at the ports.
It has no command line of its own. Its ``step`` method takes one cycle's inputs, named as in
``STIM_FIELDS``, and returns that cycle's outputs (``ready``, ``rsp_valid``, ``rsp_data``,
``prm_valid`` and ``prm_data``), while ``regs`` and ``flags`` hold the register file and the sticky
flags. A bundle trace in the format of the committed cases (one line of 33 hexadecimal fields per
cycle, described in the specification, section Verification) runs through it as follows, from the
project's root::

    import sys
    sys.path.insert(0, "model")
    from veu_model import STIM_FIELDS, SliceModel

    names = [name for name, width in STIM_FIELDS]
    model = SliceModel(scale=0)
    with open("tests/cases/dma.stim") as stim:
        for line in stim:
            if line.startswith("#"):
                continue
            inputs = dict(zip(names, (int(field, 16) for field in line.split())))
            outputs = model.step(inputs)
            if outputs["rsp_valid"]:
                print(model.cycle - 1, "%016x" % outputs["rsp_data"])
    print("flags %02x" % model.flags)

The scale argument is the value of the trace's ``# scale`` header. Run over the ``dma`` case, this
prints the 470 responses of its ``.expect`` file and flags 00. Replaying all nine committed cases
the same way, we found every output line equal to its ``.expect`` file.

The model checks its own bookkeeping as it runs. It stops on a read of an SRAM word that was never
written, and on a held result outside the offsets 1 to L-1 or beyond its unit's entries in the
drain store (FMA 4, add 2, convert 1, load 2). Comparing a design's outputs with the model's is
left to the caller. The testbench does this against the ``.expect`` lines that the case generator
wrote from the model. ``make model-test`` is its self-test, 14 known-value tests of
the FMA, add and convert arithmetic (underflow before rounding, single rounding, overflow, NaN,
infinity and signed zero among them) and of two landing rules (an FMA is visible five cycles after
issue, and a tie goes to the later-issued op). It passed in 0.002 s. ``make cases-check`` runs the
generator again and found the committed cases unchanged.

Open items
==========

Every sign-off check of run r40 passes, and the ``clk`` spread at SS is 43.9 ps (317.2 to 361.1 ps)
against the specification's 60 ps, as measured by ``scripts/measure_targets``. One item stays open
for the core.

=============================  ===================================================================
Item                           Figure on r40
=============================  ===================================================================
SRAM timing                    Every SRAM figure above rests on the typical-only view and is an
                               estimate.
=============================  ===================================================================

Umbrine-RDO integration notes
=============================

Umbrine-RDO is one flat hard block below the pixel matrix, 4,028.64 by
1,357.02 um with the long side to the north. The matrix's 16 column buses and
the tag broadcast meet it on the north edge, the command decoder, APB, the
resets and the test controls on the west edge, and the serializers, the core
clock, the scan ports and the supply taps on the south edge. These notes give
what the block needs from the chip and what it hands back. Port behaviour is in
*Umbrine-RDO interface*, and the floorplan and power grid are in *Umbrine-RDO
floorplan*.

.. image:: ../runs/floorplan_small.png
   :alt: Floorplan of the routed block: control column at the west end, four quads with their SRAM columns

Matrix
------

The column senders must be reset by ``rst_n``, the same reset as the block's
core. After every reset the block returns 8 credits to each bus, and only then,
so a sender that kept credits from before a core reset would overflow the
block's 8-word input buffer. The senders also keep their credits through BIST.
A sender sends a word only while it holds a credit, sends the words of each tag
in broadcast order, and ends each tag with the end-of-event flag (one empty
word with an all-zero hit map when it has no hit for that tag).

The matrix's hit selection sees ``tag_valid`` and ``tag_id`` four cycles after
the trigger was sampled. The credit loop keeps a bus at the sustained rate as
long as the matrix turns a credit pulse at the block's pin into its next word
at the block's pin within 9 cycles (*Umbrine-RDO budgets*, Throughput).

Command decoder
---------------

The decoder counts tags itself, and these rules keep its count in step with
the block's rotation:

* its count is reset by ``rst_n`` and restarts at tag 0,
* it sends no trigger while ``rst_n`` is low or at the first two rising edges
  of ``clk`` after ``rst_n`` rises, because the block neither broadcasts nor
  refuses such a trigger,
* it does not advance its count for a trigger that ``trg_refused`` answers,
  which comes in the cycle in which the broadcast would have come,
* it sends a second-level request for a tag no earlier than the cycle after
  that tag's trigger.

A trigger may come in every cycle, and requests may come in every cycle and in
any tag order. The trigger interface has no back-pressure.

Clocks
------

=========  ==========  =============  ============================================
Clock      Frequency   Pin            Use
=========  ==========  =============  ============================================
``clk``    160 MHz     south centre   the core: banks, tag stores, trigger, drain,
                                      registers and BIST
``pclk``   40 MHz      west edge      the APB slave alone
=========  ==========  =============  ============================================

In functional operation ``pclk`` is asynchronous to ``clk``. Every register
lies in the core domain, so each APB transfer crosses to ``clk`` and back
through a four-phase handshake, and at the rated clocks the access phase lasts
at most six ``pclk`` cycles. The chip
needs no phase or frequency relation between the two clocks in this mode. In
scan shift and capture the tester drives ``clk`` and ``pclk`` from one 40 MHz
source, in phase, and the block is timed with both clocks at 25 ns in those
modes.

Inside the block the insertion delay of ``clk`` is limited to 3.0 ns and its
skew to 0.6 ns over all sinks, macros included. On the routed block of
release 1.5 (whole sign-off run 15) with sign-off's parasitics (``make
clock-final``):

======  ==============  ====================  ==============  ==============
Corner  Insertion (ns)  Skew, all sinks (ns)  Registers (ns)  SRAM pins (ns)
======  ==============  ====================  ==============  ==============
slow    2.471           0.464                 2.164 to 2.471  2.007 to 2.224
fast    1.142           0.265                 0.927 to 1.142  0.877 to 1.069
======  ==============  ====================  ==============  ==============

The mean arrival over all sinks is 2.310 ns at the slow corner and 1.063 ns at
the fast one, and ``pclk`` arrives at 0.75 ns and 0.32 ns with under 0.03 ns of
skew. The chip balances the insertion delay against the matrix, and
the Liberty view of each corner gives it. Release 1.4 (commit ``afbb68a``)
read 2.692 ns of insertion and 0.467 ns of skew at the slow corner, release
1.3 2.510 ns and 0.476 ns, release 1.2 2.656 ns and 0.486 ns, release 1.1
2.624 ns and 0.459 ns, and release 1.0 2.916 ns and 0.555 ns.

Every I/O budget counts from the clock at the block's own registers (the mean
arrival at its port registers), not from the clock pin, so the neighbours'
share of each budget below is counted from that arrival too.

============================ ============== ===============================
Interface                    Clock          Outside the block, each way
============================ ============== ===============================
column buses, tag broadcast  ``clk``        4.1 ns
trigger commands, refusal    ``clk``        2.5 ns
readout stream               ``clk``        2.8 ns
APB                          ``pclk``       12 ns
scan ports (shift, capture)  40 MHz         5 ns
============================ ============== ===============================

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both are active low,
asserted asynchronously and released through a two-stage synchronizer in their
own domain, so the logic leaves reset at the second rising edge of its clock
after the reset rises. The two may be asserted and released in any order and at
any time.

=========== ============= =========================================================
Reset       Minimum low   Also resets, outside the block
=========== ============= =========================================================
``rst_n``   2 ``clk``     the matrix's column senders (their credits) and the
            cycles        command decoder's tag count
``presetn`` 2 ``pclk``    nothing
            cycles
=========== ============= =========================================================

The minimum lengths hold for any start state and for both resets together
(*Umbrine-RDO budgets*, Reset lengths). After ``rst_n`` rises the block
initializes its stores (``STATUS.INIT_BUSY``), refuses every trigger
meanwhile, and then returns 8 credits on each bus (*Umbrine-RDO interface*,
section Column buses). The block
starts with ``CTRL.ENABLE`` low, so software sets it once the stores are ready.
While the core is in reset, and up to the second ``pclk`` edge after ``rst_n``
rises, an APB access completes at once with ``apb_pslverr``.

A chip reset thus asserts ``rst_n`` for at least 12.5 ns together with the
senders' and the decoder's own resets, and holds the decoder's first trigger
back by two ``clk`` edges after the release. ``presetn`` needs at least 50 ns
and may follow the chip's APB reset alone.

Scan test
---------

The block carries 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``
on the south edge. Chains 4q to 4q+3 lie under quad q, which holds most of
their flops, and the control column's flops stand at the heads of all chains.
Every flip-flop is a scan flip-flop, and ``scan_en`` also enables every clock
gate, so every flop shifts in shift mode.

=========  ==============  ============  ===========================================
Mode       ``test_mode``   ``scan_en``   Clocks and resets
=========  ==============  ============  ===========================================
func       0               0             ``clk`` 160 MHz, ``pclk`` 40 MHz,
                                         asynchronous, resets through the
                                         synchronizers
shift      1               1             ``clk`` and ``pclk`` from one 40 MHz
                                         source in phase, ``rst_n`` and
                                         ``presetn`` held high
capture    1               0             40 MHz, with ``clk`` and ``pclk`` pulsed
                                         in separate capture cycles
=========  ==============  ============  ===========================================

``test_mode`` bypasses the reset synchronizers, so in shift and capture the
resets reach the clear pins directly. The tester changes ``rst_n`` and
``presetn`` only while the clocks are stopped. In the routed block each of the
16 chains holds 1,467 flops, 23,472 in all, so one load takes 1,467 shift
cycles, or 36.7 us at 40 MHz, and the unload of one pattern overlaps the load
of the next. Chain 0 starts with the 71 ``pclk`` flops of the APB slave and passes to the ``clk`` flops through one lockup latch
(``scan_lockup_0``, open while ``pclk`` is low), which is why the two clocks
must shift in phase. The chain order (chain, position from ``scan_in``, flop,
clock) comes with the routed block. ``make scan-shift`` shifts a random pattern
through all 16 chains of the routed netlist and reads every flop back in that
order; it passes on release 1.5 (16 chains of 1,467, 23,472 flops, whole
run 15).

In functional operation ``test_mode`` and ``scan_en`` must be held low. Each
``scan_out`` is driven by the last flop of its chain through a buffer, so it
toggles in functional operation as well.

BIST
----

BIST runs a March C- test over all 20 macros at once from the APB registers.
It overwrites every macro, so the block must be idle with no tag in use first.

=======  ===============  ====  ==================================================
Offset   Register         Type  Bits used here
=======  ===============  ====  ==================================================
0x004    CTRL             RW    bit 0 ENABLE
0x008    STATUS           RO    bit 2 BIST_BUSY, bit 3 BIST_DONE, bit 4 BIST_FAIL,
                                bit 5 IDLE
0x00C    BIST_START       WO    bit 0 starts BIST
0x010    BIST_FAIL        RO    bit m for macro m: 0 to 15 the bank stores in bank
                                order, 16 to 19 the tag stores in quad order
=======  ===============  ====  ==================================================

The sequence:

#. Write 0 to CTRL. From then on every trigger is refused.
#. Let the decoder send the second-level decision of every tag still in use,
   and let the serializers take every frame.
#. Read STATUS until IDLE (bit 5) is set. IDLE also needs every bus to hold its
   8 credits.
#. Write 1 to BIST_START. If the block was not idle, the write ends with
   ``apb_pslverr`` and nothing starts.
#. Read STATUS until BIST_BUSY (bit 2) is clear and BIST_DONE (bit 3) is set.
   A run takes about 3,000 ``clk`` cycles, which includes the initialization
   of the bank stores that follows the test.
#. Read BIST_FAIL (bit 4) of STATUS, and where it is set, BIST_FAIL for the
   failing macros.
#. Write 1 to CTRL to take triggers again.

After a clean run STATUS reads 0x0000_0028 (IDLE and BIST_DONE), and after a
run with a failing macro 0x0000_0038. The next start clears BIST_DONE and
every BIST_FAIL bit. No credit is granted after BIST, because the senders keep
theirs through it, and a BIST_START write while BIST runs ends with
``apb_pslverr``. The testbench's BIST runs pass on the routed netlist
(``make bist-final``): the clean run and the runs with a stuck cell in the
macros of masks 0xAAAAA and 0x55555, where BIST_FAIL reads exactly the mask.

Column bus out of service
-------------------------

A column sender that stops in the middle of an event holds the whole block,
because its bus never closes that event's tag (*Umbrine-RDO interface*,
section Column bus disable). In release 1.2 the run control finds such a bus
and takes it out of service with COL_DISABLE, and the rest of the chip goes on
taking data. Release 1.1 has no way to run without a bus. There only a core
reset clears the stall, and with the bus still silent it comes back within 64
triggers. Software tells the releases apart by the low byte of ID (8'h12 in
release 1.2, 8'h10 in releases 1.0 and 1.1).

=======  ================  ====  =================================================
Offset   Register          Type  Bits used here
=======  ================  ====  =================================================
0x000    ID                RO    bits 7..0 revision
0x004    CTRL              RW    bit 0 ENABLE
0x008    STATUS            RO    bit 5 IDLE, bits 14..8 tags in use
0x014    COL_DISABLE       RW    bit k takes bus k out of service
0x018    COL_OPEN          RO    bit k high while bus k has a tag to close
0x020    CNT_TRG_REFUSED   RC    refused triggers
0x030    CNT_WORD_DROP     RC    also every buffered word of a disabled bus
0x044    CNT_FRAMES        RC    frames sent
=======  ================  ====  =================================================

To find and disable the bus:

#. Watch CNT_TRG_REFUSED and the tags in use of STATUS. A silent bus shows as
   triggers that stay refused while the tags in use stop changing (64, or
   fewer when an accepted tag waits behind the readout that the silent bus
   holds).
#. Read COL_OPEN a few times, with triggers still arriving or not. A bit that
   stays set while the others read 0 names the bus that holds the block.
#. If more than one bit stays set, write 0 to CTRL, wait a while and read
   COL_OPEN again. The healthy buses close their tags meanwhile, and the bits
   still set are those of the silent bus and of any bus that lost the
   end-of-event word of the newest tag.
#. Read COL_DISABLE, set every bit that stays set and write the value back, so
   that buses already out of service stay out.
#. The buses then close their tags, the readouts and frees finish, tags are
   released and triggers are accepted again, once CTRL.ENABLE is set again if
   step 3 cleared it.

COL_OPEN does not show the tag, so a bus that lost the end-of-event word of
the newest tag cannot be told from the silent bus. Its sender is healthy, and
the bus closes that tag on the sender's first word for a later tag. Such a bus
is disabled with the silent one, or left in service to wait for its sender
once triggers are accepted again. Disabling it loses its hits until its bit is
cleared.

From then on the frames carry no hit of a disabled bus, and their header mask
shows its bit 0, in accepts as in region-of-interest frames. Events whose
readout starts after the disable lose the bus's hits, including those that it
stored before. A header bit of 1 means that the bus was read out, not that its
data is complete, and a disable sets no truncation mark. The frame of the
readout that was waiting for the bus, and the frames of the other tags that
were in use when the bit took effect, may therefore show the bus's bit set with
part of its hits or none, and a clear truncation bit. The run control knows
when it wrote the bit, and from CNT_FRAMES and the tags of the frames it can
tell which frames belong to tags issued before then. It treats those frames as
incomplete for that bus, whatever their header and trailer show. A truncation
mark that the bus set before the disable stays and is correct, since the bus
did drop a hit of that event.

``CNT_WORD_DROP`` counts the words that a disabled bus still takes into its
buffer, and their credits keep coming back, so a sender that recovers is never
held back. A disabled bus whose sender keeps sending also keeps STATUS.IDLE
low, and BIST then waits until the sender stops. The block gives no sign for
one bus that its sender works again. ``CNT_WORD_DROP`` is shared by all buses,
and COL_OPEN of a disabled bus shows only the closes that it still owes. The
run control learns this from the matrix's own status.

A bit is cleared (again by a read-modify-write) only while STATUS.IDLE is
high, that is with CTRL.ENABLE low, every frame sent and every tag freed. No
tag that the disable closed is then still in the pool, and the bus starts
again with the next tag issued. A clear at any other time is safe for the
block. The bus then closes every tag issued before it saw the clear, which
holds only the hits stored before the disable, and stores its hits of later
tags, unless its sender lags a whole rotation of tags (*Umbrine-RDO
interface*, section Column bus disable). Clearing the bit of a sender that is
still silent brings the stall back.

A core reset clears COL_DISABLE. After ``rst_n`` the run control therefore
writes COL_DISABLE again for every bus that is to stay out of service, and it
does so before it sets CTRL.ENABLE, so that no tag is issued to a silent bus.
A write while the stores initialize takes effect at once. ``presetn`` leaves
COL_DISABLE as it is, and a ``presetn`` during a write leaves it with the old
value or the whole new one.

Supply and power
----------------

The block is fed only at its five VDD and five VSS taps on TopMetal2 along the
south edge, and its own grid uses Metal1, Metal5, TopMetal1 and TopMetal2. It
uses every layer up to TopMetal2, so no chip wire may cross it. The block's
share of the static drop is 1.6% of 1.2 V (19.2 mV) at peak power on each rail,
counted from the taps inward. The chip's drop up to the taps adds to it, so the
chip grid must keep its own drop within what the chip's limit leaves. The taps
carry the block's whole current, and *Umbrine-RDO budgets* gives the
electromigration limits that set their width. Each tap is fed from the south
by a chip TopMetal2 wire that meets it at the die edge. ``make pin-orders``
gives their positions from the routed DEF.

.. include:: pins/supply.rst

Peak power is that of the sustained workload on the final netlist. It sets the
static drop on both rails and the current that each tap carries.

Whole sign-off run 15 of release 1.5 (``make power-report``) gives, over the
sustained window of the workload run:

======================  ==========================================================
Figure                  Value
======================  ==========================================================
Peak power              187.7 mW (156.4 mA at 1.2 V), 81.4 mW of it in the SRAMs
                        and 36.0 mW in the clock network
Static drop at peak     VDD 9.03 mV (0.75%), VSS 9.34 mV (0.78%)
At 1.25 times peak      VDD 11.29 mV (0.94%), VSS 11.67 mV (0.97%)
VDD tap currents        22.7, 30.6, 32.5, 33.6 and 37.1 mA, west to east
VSS tap currents        34.5, 32.6, 32.0, 31.1 and 26.3 mA, west to east
Worst supply segment    0.311 of the LEF's DC limit (a VDD Metal1 rail), against
                        0.42
======================  ==========================================================

The chip's wire into each tap must carry that tap's current with its own
electromigration margin.

Abstract view
-------------

The chip places the block from its abstract, a LEF macro that ``make views``
builds from the routed block. It holds the outline, every signal pin on its
layer as the tables below give it (Metal2 on the north and south edges, Metal3
on the west edge, shapes of 0.20 by 0.72 um at the die edge), the ten supply
taps as pins of VDD and VSS on TopMetal2, and obstructions over the whole
outline on every layer that the block uses. The chip therefore routes nothing
over the block, reaches each signal pin from beyond the die edge on the pin's
layer, and reaches the taps on TopMetal2 from the south.

Metal fill
----------

The block carries no metal fill and no fill exclusion. The merged GDS of the
routed block (``make final``) holds no shape on any filler layer, nor on any
nofill layer or NoMetFiller, so the chip's fill must cover the block's area as
well as its surroundings. The kit's density rules apply to the whole chip, and
their 800 by 800 um windows fall across the block's edges and inside it. The
block cannot be left out of the fill either, because a GatPoly:nofill area may
be at most 400 by 400 um (GFil.i), while the block is 4,029 by 1,357 um.

The chip's fill must bring every layer within these limits, from *SG13G2
Layout Rules* (Rev. 0.4), sections 5.6, 5.9, 5.16, 5.17, 5.18, 5.22, 5.23, 5.25
and 5.26:

=============  ========================  =========================  ===============================
Layer          Global density            Any 800 x 800 um window    Fill shapes
=============  ========================  =========================  ===============================
Activ          35% to 55%                25% to 65%                 1 to 5 um wide, 0.42 um apart,
               (AFil.g, AFil.g1)         (AFil.g2, AFil.g3)         1.10 um from Cont and GatPoly,
                                                                    0.42 um from Activ, 1.00 um
                                                                    from NWell (AFil.a to AFil.d)
GatPoly        at least 15% (GFil.g)                                0.70 to 5 um wide, 0.80 um
                                                                    apart, 1.10 um from Activ,
                                                                    GatPoly, Cont and the implant
                                                                    layers (GFil.a to GFil.d)
Metal1         35% to 60% (M1.j, M1.k)   25% to 75%                 1 to 5 um wide, 0.42 um apart
                                         (MFil.h, MFil.k)           and from Metal1 (MFil.a1 to
                                                                    MFil.c)
Metal2 to      35% to 60% (Mn.j, Mn.k)   25% to 75%                 as Metal1, from the same layer
Metal5                                   (MFil.h, MFil.k)
TopMetal1      25% to 70% (TM1.c,                                   5 to 10 um wide, 3 um apart
               TM1.d)                                               and from TopMetal1 (TM1Fil.a
                                                                    to TM1Fil.c)
TopMetal2      25% to 70% (TM2.c,                                   5 to 10 um wide, 3 um apart
               TM2.d)                                               and from TopMetal2 (TM2Fil.a
                                                                    to TM2Fil.c)
=============  ========================  =========================  ===============================

The block needs no keep-out of its own. The fill keeps its rule spacing from
the block's shapes like from any other, and on TopMetal2 that includes the
taps and the chip's wires to them. The kit's KLayout density deck checks the
same rules under the same names, the windows of each metal as M1Fil.h to
M5Fil.k. Note that
the block was extracted and signed off without fill, so the chip's timing
must be run again with the fill in. Neither the block's own coverage nor the
effect of the fill on its timing has been checked.

Pin order
---------

The pins of each row below are given from west to east on the north and
south edges, and from north to south on the west edge.

========= ==================================================================
Edge      Pins, in order
========= ==================================================================
north     ``tag_valid`` and ``tag_id[0]`` to ``tag_id[5]`` at the west end,
          over the control column. Then one group per column bus, k = 0 to
          15, each centred over its column: ``col_valid[k]``,
          ``col_eoe[k]``, ``col_tag[6k]`` to ``col_tag[6k+5]``,
          ``col_hit[24k]`` to ``col_hit[24k+23]`` and ``col_credit[k]``.
          Quad q (q = 0 to 3) lies below groups 4q to 4q+3.
west      ``trg_l1``, ``trg_l2_valid``, ``trg_l2_type``, ``trg_l2_tag``,
          ``trg_l2_mask``, ``trg_l2_row_lo``, ``trg_l2_row_hi`` (each from
          bit 0) and ``trg_refused`` at the north end, by the trigger unit.
          Then ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
          ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
          ``pclk``, ``presetn``, ``rst_n``, ``test_mode`` and ``scan_en``.
south     ``ro_ready``, ``ro_valid``, ``ro_data[0]`` to ``ro_data[15]``,
          ``clk`` and ``ro_data[16]`` to ``ro_data[31]``, centred on the
          edge. Under each quad q, ``scan_in`` and ``scan_out`` of chains
          4q to 4q+3 in pairs. The supply taps lie along the same edge.
========= ==================================================================

The matrix owner takes the north edge. The column groups follow the matrix's
column order, so the wires of a bus do not cross those of another. The
serializer owner takes the readout stream at the south centre. It is a
valid/ready stream of 32-bit words, at most one a cycle, in which a frame
(header, hits, trailer) never interleaves with another.

``make pin-orders`` writes the tables below from the routed DEF and names
that DEF and its hash at the head of each table's source. The same run checks
the DEF against the port table of *Umbrine-RDO interface* (Ports), and fails
unless every bit is present, on its edge, and the north edge is in exactly the
order above. Positions are the pin
centres in die coordinates, and the pitch is the distance to the previous pin
of the table. The abstract LEF carries the same positions.

North edge, column groups
~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins/north_groups.rst

North edge, every pin
~~~~~~~~~~~~~~~~~~~~~

.. include:: pins/north.rst

South edge, readout stream and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins/south.rst

South edge, scan ports
~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins/scan.rst

West edge
~~~~~~~~~

.. include:: pins/west.rst

Hand-off
--------

=================== ===================== =============================================
View                Made by               Contents
=================== ===================== =============================================
routed block        ``make final``        the final database of the layout flow, and
                                          its DEF
abstract            ``make views``        LEF with the outline, pins and obstructions
Liberty             ``make views``        one view at each corner: slow (1.08 V,
                                          125 C), typical (1.2 V, 25 C) and fast
                                          (1.32 V)
netlist             ``make final``        the final gate-level Verilog, with scan
                                          chains
scan chain order    the layout flow       chain, position from ``scan_in``, flop and
                                          clock of every scan flop
SPEF                sign-off run          extracted parasitics, maximum RC for the
                                          slow corner and minimum RC for the fast one
SDC                 the project           one file for each mode: ``func``,
                                          ``shift``, ``capture``
GDS                 ``make final``        the layout merged with the kit's cells and
                                          macros, without metal fill
pin tables          ``make pin-orders``   the tables of these notes
IR and EM report    ``make power-report`` static drop on VDD and VSS and the current of
                                          every strap, via and tap against the limits
                                          of *Umbrine-RDO budgets*, at peak power
=================== ===================== =============================================

The kit's fast corners differ in temperature (-40 C for the standard cells,
-55 C for the SRAMs), so the fast view pairs the two as the kit gives them.
For release 1.5 every view of the table was built from its commit: the
routed block, netlist, scan chain order and GDS by ``make final``, the SPEF
and the IR and EM report in whole sign-off run 15, and the abstract, the
Liberty views and the SDC by ``make views``, which ``make views-check`` reads
back within 0.01 ns.

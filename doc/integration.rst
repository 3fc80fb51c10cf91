Umbrine-RDO integration notes
=============================

Umbrine-RDO is one flat hard block below the pixel matrix, about 4,080 by
1,360 um with the long side to the north. The matrix's 16 column buses and the
tag broadcast meet it on the north edge, the command decoder and APB on the
west edge, and the serializers, the core clock, the scan ports and the supply
taps on the south edge. These notes give what the block needs from the chip
and what it hands back. Port behaviour is in *Umbrine-RDO interface*, and the
floorplan, the pin positions and the tap positions are in *Umbrine-RDO
floorplan*.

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
at the block's pin within about 11 cycles (*Umbrine-RDO budgets*, Throughput).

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
* it sends a second-level request for a tag no earlier than two cycles after
  that tag's trigger.

A trigger may come in every cycle, and requests may come in every cycle and in
any tag order. The trigger interface has no back-pressure.

Clocks and test
---------------

``clk`` enters at the south centre. Inside the block its insertion delay is at
most 3.0 ns and its skew at most 0.6 ns over all sinks, macros included. The
chip balances that insertion delay against the matrix, and the Liberty view of
each corner gives it. Every I/O budget counts from the clock at the block's own
registers (the mean arrival at its port registers), not from the clock pin, so
the neighbours' share of each budget below is counted from that arrival too.

============================ ============== ===============================
Interface                    Clock          Outside the block, each way
============================ ============== ===============================
column buses, tag broadcast  ``clk``        4.1 ns
trigger commands, refusal    ``clk``        2.5 ns
readout stream               ``clk``        2.8 ns
APB                          ``pclk``       12 ns
scan ports (shift, capture)  40 MHz         5 ns
============================ ============== ===============================

``pclk`` is the 40 MHz APB clock, asynchronous to ``clk``. In scan shift and
capture the tester drives ``clk`` and ``pclk`` from one 40 MHz source, in phase,
and the block times them together in those modes. ``test_mode`` and ``scan_en``
are held low in functional operation. ``test_mode`` bypasses the reset
synchronizers, so the tester drives the resets directly. The 16 chains run from
``scan_in[15:0]`` to ``scan_out[15:0]`` on the south edge.

Supply
------

The block is fed only at its five VDD and five VSS taps on TopMetal2 along the
south edge, and its own grid uses Metal5, TopMetal1 and TopMetal2. It uses every
layer up to TopMetal2, so no chip wire may cross it. The block's share of the
static drop is 1.6% of 1.2 V (19.2 mV) at peak power on each rail, counted from
the taps inward. The chip's drop up to the taps adds to it, so the chip grid
must keep its own drop within what the chip's limit leaves. The taps carry the
block's whole current, and *Umbrine-RDO budgets* gives the electromigration
limits that set their width.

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
(header, hits, trailer) never interleaves with another. The exact pin
positions are those of the abstract LEF, which the hand-off holds.

Hand-off
--------

================= =========================================================
View              Contents
================= =========================================================
routed block      the final database of the layout flow
abstract          LEF with the outline, pins and obstructions
Liberty           one view at each corner: slow (1.08 V, 125 C), typical
                  (1.2 V, 25 C) and fast (1.32 V)
netlist           the final gate-level Verilog, with scan chains
SPEF              extracted parasitics, maximum RC for the slow corner and
                  minimum RC for the fast one
SDC               one file for each mode: ``func``, ``shift``, ``capture``
GDS               the layout merged with the kit's cells and macros
IR report         static drop on VDD and VSS at peak power
EM report         current of every strap and via against the limits of
                  *Umbrine-RDO budgets*, at peak power
================= =========================================================

The kit's fast corners differ in temperature (-40 C for the standard cells,
-55 C for the SRAMs), so the fast view pairs the two as the kit gives them.
Peak power is that of the sustained workload on the final netlist. The make
targets that build each view are listed in the README. None of these views has
been built yet.

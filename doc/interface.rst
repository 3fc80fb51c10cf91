Umbrine-RDO interface
=====================

Umbrine-RDO sits below the pixel matrix. It takes first-level triggers from
the chip's command decoder, gives each one a tag and broadcasts it to the
matrix, stores the hits that 16 column buses return for that tag, and on the
second-level decision either sends the event to the serializers or frees it.
This document gives what is seen at the ports and registers. Every signal is
sampled or launched on the rising edge of its clock. All ports but the APB
ports belong to ``clk``.

Ports
-----

================= ===== ===== ===== =================================================
Port              Dir   Width Edge  Function
================= ===== ===== ===== =================================================
clk               in    1     S     core clock, 160 MHz
rst_n             in    1     W     core reset, active low, asserted asynchronously
col_valid         in    16    N     column word valid, bit k for bus k
col_eoe           in    16    N     end of event, rides on the word
col_tag           in    96    N     tag of bus k on bits 6k+5..6k
col_hit           in    384   N     hit record of bus k on bits 24k+23..24k
col_credit        out   16    N     one pulse per credit returned to bus k
tag_valid         out   1     N     tag broadcast valid, one cycle
tag_id            out   6     N     broadcast tag
trg_l1            in    1     W     first-level trigger, one cycle
trg_l2_valid      in    1     W     second-level request valid, one cycle
trg_l2_type       in    2     W     0 reject, 1 accept, 2 region of interest
trg_l2_tag        in    6     W     tag of the request
trg_l2_mask       in    16    W     column buses selected (region of interest)
trg_l2_row_lo     in    8     W     first row of the window, inclusive
trg_l2_row_hi     in    8     W     last row of the window, inclusive
trg_refused       out   1     W     one cycle, in place of a broadcast
pclk              in    1     W     APB clock, 40 MHz, asynchronous to clk
presetn           in    1     W     APB reset, active low, asserted asynchronously
apb_paddr         in    12    W     byte address
apb_psel          in    1     W
apb_penable       in    1     W
apb_pwrite        in    1     W
apb_pwdata        in    32    W
apb_prdata        out   32    W
apb_pready        out   1     W
apb_pslverr       out   1     W
ro_valid          out   1     S     readout word valid
ro_data           out   32    S     readout word
ro_ready          in    1     S     serializer ready
test_mode         in    1     W     1 in scan test, bypasses the reset synchronizers
scan_en           in    1     W     scan shift enable, also the clock gates' test enable
scan_in           in    16    S     scan chain inputs
scan_out          out   16    S     scan chain outputs
================= ===== ===== ===== =================================================

In functional operation ``test_mode`` and ``scan_en`` are held low.

Column buses
------------

A column word is transferred in every cycle in which ``col_valid[k]`` is high.
The hit record has four fields.

========== ====== =====================
Bits       Field  Meaning
========== ====== =====================
23..16     row    pixel row, 0 to 255
15..14     rcol   region column
13..6      map    hit map of the region
5..0       tot    time over threshold
========== ====== =====================

A bus sends the words of each tag in broadcast order. The end-of-event flag
rides on the last hit of the tag on that bus. A bus with no hit for a tag
sends one word with ``col_eoe`` set and an all-zero hit map. That word closes
the event and is not stored. Any other word is a hit and is stored.

Credits. A bus may send a word only while it holds a credit, and each word
uses one. After ``rst_n`` is released the block initializes its stores (about
260 cycles) and then returns 8 credits on each bus as 8 single-cycle pulses of
``col_credit[k]``. From then on one pulse is returned for every word that
leaves the bus's 8-word input buffer. Credits are granted only after a reset,
never after BIST, because the matrix keeps its credits through BIST. The
matrix's column senders are reset by ``rst_n`` too. A word that arrives
while the bus holds no credit is dropped and counted (``CNT_WORD_NO_CREDIT``).

Tag checking. Each bus has an open tag, the oldest tag that it has not yet
closed. A word for the open tag is stored (a hit) or closes it (an empty
end-of-event word). A word for a later outstanding tag first closes every
tag between the open tag and its own as empty, and is then taken as for its
own tag. Such a word is counted once (``CNT_WORD_SKIP``). A word for a tag
that the bus has already closed, or for a tag that is not outstanding, is
dropped and counted (``CNT_WORD_DROP``).

Storage limits. A bus stores at most 255 hits of one event. A further hit of
that event is dropped and counted (``CNT_HIT_OVER_COUNT``). A hit that finds
no free cell in its bank is dropped and counted (``CNT_HIT_NO_CELL``). In the
16-bank build a bank holds 256 hits of its bus, and in the 8-bank build 128
hits of each of its two buses. The bus is never stalled for memory space.

Truncation. An event is marked truncated when any bus dropped one of its hits
for lack of a cell or at the count of 255, or closed it by a skip because its
end-of-event word never came. The mark is cleared when the tag is issued.

Tag broadcast and refusal
-------------------------

A first-level trigger sampled at edge N is accepted or refused. When it is
accepted, ``tag_valid`` is high and ``tag_id`` holds its tag in the cycle
after edge N+4, that is, from the register loaded at edge N+4. When it is
refused, ``trg_refused`` is high in that cycle instead, and no tag is used.
Tags are given strictly in rotation, 0 to 63 and round again, starting at 0
after reset. A trigger is refused when the next tag in the rotation is still
in use, when the block is disabled (``CTRL.ENABLE`` low), while the stores
initialize, and during BIST. Refusals are counted (``CNT_TRG_REFUSED``). A
trigger may come in every cycle.

The command decoder keeps its own count of tags and holds it in step by
skipping no tag on a refusal. Its count must be reset by ``rst_n`` as well,
since the block restarts the rotation at tag 0 after a reset, and it must send
no trigger while ``rst_n`` is low or at the first two rising edges of ``clk``
after ``rst_n`` rises, because the block neither broadcasts nor refuses such a
trigger.

A tag is in use from its broadcast until every bank has freed its cells, after
its readout or its rejection.

Second-level requests
---------------------

A request is one cycle of ``trg_l2_valid`` with its type, tag, mask and row
window. A request sampled at edge M sees every tag whose trigger was sampled at
or before edge M-1. Requests may come in every cycle and in any tag order.

=================================== =============================================
Request                             Outcome
=================================== =============================================
tag not in use                      dropped, ``CNT_L2_DROPPED``
tag already decided                 dropped, ``CNT_L2_DROPPED``
reject (type 0)                     the tag is freed unread
accept (type 1), pool has room      read out whole, mask and window ignored
region of interest (type 2), room   read out for the mask and window
accept or ROI, pool full            freed unread, ``CNT_L2_TO_REJECT``
type 3                              freed unread, ``CNT_L2_TO_REJECT``
=================================== =============================================

The pool holds eight accepts and region-of-interest requests, and they are read
out one at a time in arrival order. Rejects need no pool entry, so a reject is
never lost. Frees run in rotation order from the last freed tag, two tags at a
time in each bank, alongside the readout.

In a region-of-interest readout a hit is sent when its bus is selected in the
mask and its row lies in the window (``row_lo <= row <= row_hi``). A window
with ``row_lo`` above ``row_hi`` selects no hit. Every other hit of the event
is freed unread.

Readout stream
--------------

``ro_valid``, ``ro_data`` and ``ro_ready`` form a valid/ready stream. A word
moves at a rising edge where both are high. Once ``ro_valid`` is high it stays
high and ``ro_data`` stays stable until the word moves. ``ro_ready`` may be low
for any length of time. The block sends at most one word a cycle.

Each readout is one frame: a header, the hit words and a trailer.

======== ========= ========= =======================================
Word     Bits      Field     Meaning
======== ========= ========= =======================================
header   31..30    kind      2'b10
header   29..28    type      1 accept, 2 region of interest
header   27..22    tag
header   21..16              zero
header   15..0     mask      buses read out (accept: 16'hFFFF)
hit      31..30    kind      2'b00
hit      29..28              zero
hit      27..24    bus       column bus of the hit, 0 to 15
hit      23..0     record    the hit record as it arrived
trailer  31..30    kind      2'b11
trailer  29        trunc     the event was truncated
trailer  28                  zero
trailer  27..22    tag
trailer  21..12              zero
trailer  11..0     count     hit words in this frame
======== ========= ========= =======================================

Within one bus the hits leave in arrival order. The order between buses is
free. Frames leave in the order in which their requests entered the pool, and
never interleave.

APB
---

The slave follows APB with wait states. A transfer has a setup cycle (``apb_psel``
high, ``apb_penable`` low) and an access phase (``apb_penable`` high) that lasts
until ``apb_pready`` is high. Every register lies in the core domain, so each
transfer crosses to ``clk`` and back, and takes about six ``pclk`` cycles. The
address is a byte address, ``apb_paddr[1:0]`` is ignored and registers are 32
bits wide. ``apb_pslverr`` is high with ``apb_pready`` for an address that no
register holds, for a refused BIST start, and for any access while the core
domain is in reset. A write to a read-only register other than a counter is
ignored without an error.

======= ================= ==== =====================================================
Offset  Name              Type Contents
======= ================= ==== =====================================================
0x000   ID                RO   32'h5244_4F10
0x004   CTRL              RW   bit 0 ENABLE, reset 0
0x008   STATUS            RO   bit 0 ENABLE, bit 1 INIT_BUSY, bit 2 BIST_BUSY,
                               bit 3 BIST_DONE, bit 4 BIST_FAIL, bit 5 IDLE,
                               bits 14..8 tags in use
0x00C   BIST_START        WO   write bit 0 high to start BIST; reads 0
0x010   BIST_FAIL         RO   bit m set when macro m failed (0 to 15 bank stores
                               in bank order, 16 to 19 tag stores in quad order)
0x020   CNT_TRG_REFUSED   RC   refused first-level triggers
0x024   CNT_L2_DROPPED    RC   second-level requests dropped
0x028   CNT_L2_TO_REJECT  RC   requests turned into rejects
0x02C   CNT_WORD_SKIP     RC   column words for a later tag
0x030   CNT_WORD_DROP     RC   column words for a closed or unknown tag
0x034   CNT_HIT_NO_CELL   RC   hits dropped for lack of a cell
0x038   CNT_HIT_OVER_COUNT RC  hits dropped beyond 255 in one event
0x03C   CNT_WORD_NO_CREDIT RC  column words that came without a credit
0x040   CNT_HIT_STORED    RC   hits stored
0x044   CNT_FRAMES        RC   frames sent
======= ================= ==== =====================================================

Counters (RC) are 32 bits wide, count every event of their kind on all buses,
wrap at 2^32 and are cleared by a write of any value. They reset to zero.

STATUS.IDLE is high when the block is disabled and idle: no tag in use, the pool
and the reject map empty, every input buffer empty, every bus holding its 8
credits, no initialization and no BIST running. STATUS.BIST_DONE is set when a
BIST run ends and cleared by the next start. STATUS.BIST_FAIL is the OR of the
BIST_FAIL bits.

BIST. A write of BIST_START with bit 0 high starts BIST only while STATUS.IDLE
is high. Otherwise the write completes with ``apb_pslverr`` and nothing starts.
BIST runs a March C- test over all 20 macros in parallel, sets a BIST_FAIL bit
for every macro with a mismatch, and then initializes the bank stores again.
BIST_BUSY is high from the start until that initialization ends, and the run
takes about 3,000 cycles of ``clk``. BIST_FAIL bits are cleared at the start of a
run. Triggers are refused throughout. No credit is granted at the end.

Outcome of requests that meet
-----------------------------

================================================ ======================================
Case                                             Outcome
================================================ ======================================
trigger and second-level request in one cycle    independent
request sampled at the same edge as the trigger  dropped, the tag is not yet in use
that takes its tag
two requests for one tag                         the first decides, the second is
                                                 dropped
pool full and an accept                          reject, counted
trigger while all 64 tags are in use             refused, counted
APB write of CTRL while triggers arrive          a trigger sampled at the edge where
                                                 ENABLE changes sees the old value or
                                                 the new one, and either is correct
APB access in the cycle a counter counts         a read returns the count before or
                                                 after the event; a clearing write
                                                 loses events of that cycle at most
BIST start while busy                            ``apb_pslverr``, nothing starts
hit words of two buses in one bank (8 banks)     served in turn, each bus in order
================================================ ======================================

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
asserted asynchronously and released through a two-stage synchronizer in
their own domain, so the logic leaves reset on the second rising edge of its
clock after the reset rises. In scan test (``test_mode`` high) the resets reach
the registers directly.

=========== ============= =======================================================
Reset       Minimum low   What it does alone
=========== ============= =======================================================
rst_n       2 clk cycles  Clears every tag, the pool, the reject map, the
                          counters and CTRL. The stores initialize again and
                          the credits are granted again. While it is low, no
                          broadcast, refusal, credit or readout word is sent,
                          and ``ro_ready`` and the column buses are ignored. An
                          APB access to the core domain completes at once with
                          ``apb_pslverr`` from the first ``pclk`` edge at
                          which the APB side sees the core in reset, to the
                          second ``pclk`` edge after ``rst_n`` rises. A request
                          raised before the reset is ignored by the core until
                          it has been seen low.
presetn     2 pclk cycles The APB slave returns to idle with ``apb_pready`` and
                          ``apb_pslverr`` low. The core keeps running. A write
                          whose request had reached the core takes effect, one
                          that had not is lost, and either is correct. After
                          the reset the slave starts no transfer until the core
                          has dropped its acknowledge.
=========== ============= =======================================================

Both minimum lengths hold for any start state, for the two resets together, and
in any cycle of a transfer between the clocks. The first transfer may come in
the first cycle after the logic leaves reset: an APB setup cycle after
``presetn``, and a column word, trigger or request after ``rst_n`` (a trigger is
then refused while the stores initialize, and a word finds no credit).

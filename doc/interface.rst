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
uses one. After ``rst_n`` is released the block initializes its stores and
then returns 8 credits on each bus as 8 single-cycle pulses of
``col_credit[k]``. The first credit pulse comes 260 cycles after the logic
leaves reset. From then on one pulse is returned for every word that
leaves the bus's 8-word input buffer. Credits are granted only after a reset,
never after BIST, because the matrix keeps its credits through BIST. The
matrix's column senders are reset by ``rst_n`` too. A word that arrives
while the bus holds no credit is dropped and counted (``CNT_WORD_NO_CREDIT``).

Tag checking. Each bus has an open tag, the oldest tag that it has not yet
closed. A word for the open tag is stored (a hit) or closes it (an empty
end-of-event word). A word for a later outstanding tag first closes every
tag between the open tag and its own as empty, one tag at a time, and is then
taken as for its own tag. Such a word is counted once (``CNT_WORD_SKIP``), at
its first close. A word for a tag that the bus has already closed, or for a
tag that is not outstanding, is dropped and counted (``CNT_WORD_DROP``). A
disabled bus drops every word and closes its tags itself (section Column bus
disable).

Storage limits. A bus stores at most 255 hits of one event. A further hit of
that event is dropped and counted (``CNT_HIT_OVER_COUNT``). A hit that finds
no free cell in its bank is dropped and counted (``CNT_HIT_NO_CELL``). A hit
beyond 255 counts in ``CNT_HIT_OVER_COUNT`` alone, even when the bank has no
free cell. In the
16-bank build a bank holds 256 hits of its bus, and in the 8-bank build 128
hits of each of its two buses. In the 8-bank build bank b serves buses 2b and
2b+1. The bus is never stalled for memory space.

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
in use, while ``CTRL.ENABLE`` is low, while the stores initialize, and
during BIST. Refusals are counted (``CNT_TRG_REFUSED``). A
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
accept (type 1), pool has room      read out on every bus in service when the
                                    readout starts, mask and window ignored
region of interest (type 2), room   read out for the mask, less the buses out
                                    of service when the readout starts, and
                                    the window
accept or ROI, pool full            freed unread, ``CNT_L2_TO_REJECT``
type 3                              freed unread, ``CNT_L2_TO_REJECT``
=================================== =============================================

The pool holds eight accepts and region-of-interest requests, and they are read
out one at a time in arrival order. Rejects need no pool entry, so a reject is
never lost. Rejected tags are queued for freeing in rotation order from the last tag
queued, and each is freed after every tag queued before it. The banks free two
tags at a time, alongside the readout.

In a region-of-interest readout a hit is sent when its bus is selected in the
mask and in service when the readout starts, and its row lies in the window
(``row_lo <= row <= row_hi``). A window with ``row_lo`` above ``row_hi``
selects no hit. Every other hit of the event is freed unread.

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
header   15..0     mask      buses read out (accept: 16'hFFFF with
                             the disabled buses' bits cleared)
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
transfer crosses to ``clk`` and back. At the rated clocks the access phase
lasts at most six ``pclk`` cycles. The
address is a byte address, ``apb_paddr[1:0]`` is ignored and registers are 32
bits wide. ``apb_pslverr`` is high with ``apb_pready`` for an address that no
register holds, for a refused BIST start, and for any access while the core
domain is in reset. A write to a read-only register other than a counter is
ignored without an error. Release 1.1 has no COL_DISABLE or COL_OPEN and
answers 0x014 and 0x018 with ``apb_pslverr``, so software reads the revision
in the low byte of ID before it uses them. A ``presetn`` during a write of
COL_DISABLE leaves the register with its old value or the whole new one, never
a mix of the two (section Resets).

======= ================== ==== =====================================================
Offset  Name               Type Contents
======= ================== ==== =====================================================
0x000   ID                 RO   32'h5244_4F12. The low byte is the revision, 8'h12
                                in release 1.2 and 8'h10 in releases 1.0 and 1.1
0x004   CTRL               RW   bit 0 ENABLE, reset 0. Bits 31..1 read 0
0x008   STATUS             RO   bit 0 ENABLE, bit 1 INIT_BUSY, bit 2 BIST_BUSY,
                                bit 3 BIST_DONE, bit 4 BIST_FAIL, bit 5 IDLE,
                                bits 14..8 tags in use
0x00C   BIST_START         WO   write bit 0 high to start BIST. A write with
                                bit 0 low does nothing and completes without
                                an error. Reads 0
0x010   BIST_FAIL          RO   bit m set when macro m failed (0 to 15 bank stores
                                in bank order, 16 to 19 tag stores in quad order)
0x014   COL_DISABLE        RW   bit k high takes column bus k out of service,
                                reset 0. Bits 31..16 read 0 and ignore writes
0x018   COL_OPEN           RO   bit k high while bus k has a tag that has been
                                issued and that it has not closed. Bits 31..16
                                read 0
0x020   CNT_TRG_REFUSED    RC   refused first-level triggers
0x024   CNT_L2_DROPPED     RC   second-level requests dropped
0x028   CNT_L2_TO_REJECT   RC   requests turned into rejects
0x02C   CNT_WORD_SKIP      RC   column words for a later tag
0x030   CNT_WORD_DROP      RC   column words for a closed or unknown tag, and
                                every buffered word of a disabled bus
0x034   CNT_HIT_NO_CELL    RC   hits dropped for lack of a cell
0x038   CNT_HIT_OVER_COUNT RC   hits dropped beyond 255 in one event
0x03C   CNT_WORD_NO_CREDIT RC   column words that came without a credit
0x040   CNT_HIT_STORED     RC   hits stored
0x044   CNT_FRAMES         RC   frames sent
======= ================== ==== =====================================================

Counters (RC) are 32 bits wide, count every event of their kind on all buses,
wrap at 2^32 and are cleared by a write of any value. They reset to zero.

STATUS.INIT_BUSY is high while the stores initialize, after ``rst_n`` and
at the end of a BIST run. STATUS.IDLE is high when ``CTRL.ENABLE`` is low and the block is idle: no tag
in use, the pool and the reject map empty, every input buffer empty, every bus
holding its 8 credits, no initialization and no BIST running. STATUS.BIST_DONE is set when a
BIST run ends and cleared by the next start. STATUS.BIST_FAIL is the OR of the
BIST_FAIL bits.

BIST. A write of BIST_START with bit 0 high starts BIST only while STATUS.IDLE
is high. Such a write at any other time completes with ``apb_pslverr`` and
nothing starts.
BIST runs a March C- test over all 20 macros in parallel, sets a BIST_FAIL bit
for every macro with a mismatch, and then initializes the bank stores again.
BIST_BUSY is high from the start until that initialization ends, and stays
high for at most 3,100 cycles of ``clk``. BIST_FAIL bits are cleared at the start of a
run. Triggers are refused throughout. No credit is granted at the end.

Column bus disable
------------------

Each bit of COL_DISABLE takes one column bus out of service, so that a bus
whose sender has stopped cannot hold the block. Release 1.1 has no such
control, and there a single silent bus stops the readout. Suppose bus 5 stops
in the middle of the event of tag 17. Its open tag stays 17, so tag 17 and
every later tag remain outstanding on bus 5. The readout of the first accept
waits for bus 5, the pool fills and later accepts become rejects
(``CNT_L2_TO_REJECT``), and the frees wait as well, so tag 17 is never freed.
After at most 63 more triggers the rotation reaches tag 17 and every trigger
is refused (``CNT_TRG_REFUSED``). Only ``rst_n`` clears the stall, and with the
bus still silent it comes back within 64 triggers.

Words. Every word that arrives while its bus holds a credit enters the bus's
input buffer, whether the bus is disabled or not. A word without a credit is
dropped at the column port and counted in ``CNT_WORD_NO_CREDIT``, as before.
While the bank runs, a disabled bus takes the word at the head of its buffer,
one a cycle, drops it without storing it and counts it in ``CNT_WORD_DROP``.
Its credit is returned as for any word that leaves the buffer, so a live
sender is never held back. The bank runs in every cycle except while its store
initializes (after ``rst_n`` and after BIST), while BIST runs, and in the few
cycles between the end of BIST and that initialization. A word of a disabled
bus closes no tag, skips none, and counts in neither ``CNT_WORD_SKIP`` nor any
hit counter.

Tags. A disabled bus closes its outstanding tags itself, one at a time in
rotation order, each as an empty end-of-event word would close it. The close
carries the hits that the bus had stored for the tag before the disable, so a
tag issued later closes with none. Readouts, frees and frames therefore go on,
and tags are released as usual. A hit that the bus had already begun to store
when the bit reached it is stored, and if it carries the end-of-event flag it
closes its tag as usual.

Truncation. A disable marks no event truncated, so the trailer does not show
the hits that a disabled bus never sent (*Umbrine-RDO integration notes*,
section Column bus out of service, gives how the run control accounts for
them). A mark that the bus set before the disable, by a dropped hit or a skip,
stays. That mark is correct, because the bus did lose a hit of the event.

Frames. A readout reads the buses that its request selects (all 16 for an
accept) less those whose COL_DISABLE bit is set when the readout starts, that
is, when the request leaves the pool. The hits of a bus left out are freed
unread, as for a bus outside a region-of-interest mask. The header's mask
field gives the buses read out, so a frame never carries a hit of a bus whose
header bit is 0. A header bit of 1 means that the bus was read out, not that
its part of the event is complete. Release 1.1 shows 16'hFFFF in the header of
every accept. The trailer's count and truncation bit keep their meaning.

The readout that is running when a bit is set keeps the buses that it took at
its start, and its header has already left with the bit set. The bus closes
that event's tag with the hits it had stored, and the frame carries those hits
with no truncation mark from the disable. In the example above, if bus 5 had
stored 3 hits of tag 17 and the readout of tag 17 was waiting for it, the frame
of tag 17 shows header bit 5 set, 3 hits of bus 5 and a clear truncation bit.
The frames of the other tags that the disable closed show the bit clear only
if it is still set when their readout starts. Hits that a bus stored before
its disable are sent only if the bit is clear again when the readout of their
event starts.

Status. CTRL.ENABLE and STATUS keep their definitions. A disabled bus counts
as idle once its input buffer is empty and it holds its 8 credits. It still
returns credits, so a sender that keeps sending on a disabled bus keeps its
buffer busy and STATUS.IDLE low, and a BIST start waits until that sender
stops. While a bus is disabled the block gives no sign for that bus alone
that its sender works again, and the run control learns it from the matrix's
own status.

Open tags. COL_OPEN shows which buses still have a broadcast tag to close. In
normal traffic its bits are high while events are in flight. In a stall
caused by a silent bus, as in the example above, the silent bus reads 1 on
every read and the others normally read 0. A bus that lost the end-of-event
word of the newest tag reads 1 as well, because it can close that tag only on
a word of a later tag. COL_OPEN does
not show the tag, so such a bus cannot be told from the silent one
(*Umbrine-RDO integration notes*, section Column bus out of service, gives the
procedure).

Timing. A write of COL_DISABLE is loaded at the core edge at which the access
is made, as a write of CTRL is. A readout that starts from the next cycle on
uses the new value, and the bus acts on it two core cycles after the access.
A write while the stores initialize or BIST runs also takes effect at once. No
word is taken and no tag is outstanding then, so the bit acts from the first
cycle in which the bank runs.

COL_OPEN is given at the ports for quiet states. When every word that has
arrived on bus k has had its credit returned and no trigger has come for 16
cycles, bit k of a bus in service reads 1 exactly when bus k has not closed
some tag that has been broadcast. Between quiet states a bit
follows the bus with a delay that depends on the input buffer and the tag
store, so the testbench reads COL_OPEN in quiet states only.

Clearing a bit. A disabled bus closes at most one tag every two cycles, each
after a wait for the tag store, so while triggers come faster than that it
falls behind them, and it may already have dropped words of any tag issued
while its bit was set. When the bus sees its bit clear, it therefore first
closes every tag issued before that cycle, as a disabled bus does, and its
words wait in the input buffer meanwhile. It then checks words against the
next tag as usual. Words for a tag that the disable closed, before or after
the clear, are dropped as words for a closed tag (``CNT_WORD_DROP``). The
events of tags issued before the bus saw the clear hold only the hits that the
bus stored before its disable, and the bus's hits of every later tag are
stored as usual. The bus sees the clear two core cycles after the access, so
a trigger sampled in those cycles may fall on either side. For example, with
bus 10 disabled through 57 triggers at one a cycle and its sender sending
every word it owes, a clear just after its last word leaves the bus a backlog
of closes. The bus works through it after the clear, and once every tag is
rejected no tag stays in use.

A clear at any time is safe for the block, in that nothing hangs, no cell is
lost, the lists stay intact and every later frame is well formed. A sender
that lags a whole rotation of 64 tags behind the triggers can still, after
the clear, send a word of a tag that has since been freed and issued again,
and that word is stored as a hit of the new event (*Umbrine-RDO bank*,
section Model check). A bit is therefore cleared only while STATUS.IDLE is
high, with triggers stopped and every tag freed (*Umbrine-RDO integration
notes*, section Column bus out of service), so that the bus starts again with
the next tag issued.

Outcome of requests that meet
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - trigger and second-level request in one cycle
     - independent
   * - request sampled at the same edge as the trigger that takes its tag
     - dropped, the tag is not yet in use
   * - two requests for one tag
     - the first decides, the second is dropped
   * - pool full and an accept
     - reject, counted
   * - trigger while all 64 tags are in use
     - refused, counted
   * - APB write of CTRL while triggers arrive
     - a trigger sampled at the edge where ENABLE changes sees the old value
       or the new one, and either is correct
   * - APB access in the cycle a counter counts
     - a read returns the count before or after the event; a clearing write
       loses events of that cycle at most
   * - BIST start while busy
     - ``apb_pslverr``, nothing starts
   * - hit words of two buses in one bank (8 banks)
     - served in turn, each bus in order
   * - COL_DISABLE bit set or cleared in the cycle in which a word of that
       bus reaches the head of its input buffer
     - the word is handled under the old setting or the new one, and either
       is correct
   * - COL_DISABLE bit set while a hit of that bus is being stored
     - the store completes, and a hit with the end-of-event flag closes its
       tag as usual
   * - COL_DISABLE bit set while the open tag of that bus holds stored hits
     - the tag closes with those hits and is not marked truncated. A readout
       of the tag that started before the disable sends those hits under
       header bit 1, and one that starts after it sends none
   * - COL_DISABLE bit set while a word of that bus for a later tag is
       closing the tags before it as skips
     - the tags skipped so far stay marked truncated. The word, counted in
       ``CNT_WORD_SKIP`` at its first close, is dropped and counted in
       ``CNT_WORD_DROP`` as well, and the bus closes the other tags without
       the mark
   * - COL_DISABLE bit set or cleared while a close of that bus waits for
       the tag store
     - the close completes as it was loaded, and the new setting applies
       from the next tag
   * - COL_DISABLE bit set while a readout or a free waits for that bus to
       close its tag
     - the bus closes the tag and the walk goes on. A waiting readout sends
       the hits that the bus had stored for the tag, under header bit 1 and
       with no truncation mark from the disable
   * - COL_DISABLE bit set or cleared while a readout runs
     - the readout keeps the buses taken at its start, whose header has
       already left, and the change applies from the next readout
   * - APB write of COL_DISABLE at the edge where a readout starts
     - the readout takes the old value or the new one, and either is correct
   * - COL_DISABLE bit cleared while triggers run or the sender of that bus
       is inside an event
     - the bus first closes every tag issued before it saw the clear, with
       its words waiting, and takes words again from the next tag. Words for
       tags that the disable closed are dropped (``CNT_WORD_DROP``), so those
       events hold only the hits stored before the disable, and later events
       of the bus are stored as usual (section Column bus disable)
   * - a disabled bus sends a word without a credit
     - the word is dropped at the column port and counted in
       ``CNT_WORD_NO_CREDIT``, not in ``CNT_WORD_DROP``
   * - all 16 buses disabled
     - every tag closes empty and triggers are still accepted. An accept
       gives a frame with header mask 0, no hit word and a trailer count of 0
   * - one bus of a two-bus bank disabled (8 banks)
     - the other bus runs as before, and the disabled bus takes no store
       cycle (port A)
   * - BIST started with a bus disabled
     - BIST starts only while STATUS.IDLE is high, and runs and initializes
       the stores as before. The bit stays set through BIST and applies after
       it. A sender that keeps sending on the disabled bus holds STATUS.IDLE
       low, so the start waits until it stops
   * - COL_DISABLE written while the stores initialize after ``rst_n``, or
       during BIST
     - the change takes effect at once. No word leaves any input buffer and
       no tag is outstanding then, so the bit acts from the first cycle in
       which the bank runs
   * - ``rst_n`` or ``presetn`` with COL_DISABLE bits set
     - ``rst_n`` puts every bus back in service, and ``presetn`` alone leaves
       COL_DISABLE as it is (section Resets)
   * - ``presetn`` during a write of COL_DISABLE
     - COL_DISABLE keeps its old value or takes the whole new one, never a
       mix (section Resets)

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
                          counters, CTRL, BIST_DONE, the BIST_FAIL bits and
                          COL_DISABLE, so every column bus is in service
                          again. The stores initialize again and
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
                          ``apb_pslverr`` low. The core keeps running, and
                          COL_DISABLE keeps its value. The request's address,
                          direction and write data registers have no reset
                          and hold while the request is up, so ``presetn``
                          cannot change them. A write whose request the core
                          had synchronized takes effect with its whole value,
                          one that it had not is lost, and either is correct.
                          A register never loads a mix of old and new bits.
                          After the reset the slave starts no transfer until
                          the core has dropped its acknowledge.
=========== ============= =======================================================

Both minimum lengths hold for any start state, for the two resets together, and
in any cycle of a transfer between the clocks. The first transfer may come in
the first cycle after the logic leaves reset: an APB setup cycle after
``presetn``, and a column word, trigger or request after ``rst_n`` (a trigger is
then refused while the stores initialize, and a word finds no credit).

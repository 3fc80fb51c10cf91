Umbrine-RDO bank
================

A bank stores the hits of one column bus (or two, in the 8-bank build) as
linked lists in one ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macro. Each hit takes
one cell. A cell holds the 24-bit record and an 8-bit link to the next cell, so
an event is a chain of cells that starts at a head and is as long as its hit
count. Cells that hold no hit form the free list. Port A takes cells from the
head of the free list and writes the records. Port B walks the chains of
decided events, sends the records of a readout and joins every walked chain
to the tail of the free list. The bank's interfaces are in *Umbrine-RDO
specification*, section Unit interfaces, and what is seen at the pins in
*Umbrine-RDO interface*.

The RTL is ``rdo_bank`` (pins, port arbitration, capture registers, output
path, initialization and BIST), ``rdo_bank_lane`` (one lane a bus),
``rdo_bank_walk`` (one list walk) and ``rdo_bank_fifo`` (the input buffer and
the free queue).

Cell format
-----------

========== ======================== ===============================
Bits       Contents                 Written by
========== ======================== ===============================
31..20     record bits 23..12       port A, record write
19..12     link                     initialization, port B splice
11..0      record bits 11..0        port A, record write
========== ======================== ===============================

The link sits on data bits 12 to 19 because their pins flank the address pins
of the macro. The record write uses the bit mask ``32'hFFF0_0FFF`` and the
splice the mask ``32'h000F_F000``, so neither disturbs the other's field.

Registers of a lane
-------------------

============== ===== ===================================================
Register       Bits  Contents
============== ===== ===================================================
free_head      8     next cell to take, when no link is pending
free_tail      8     last cell of the free list
free_count     9     cells in the free list, 0 to 256
open_ptr       7     sequence number of the open tag
open_head      8     first cell of the open event
open_count     8     hits stored for the open event, 0 to 255
link_ready     1     the port A capture register holds the next free cell
============== ===== ===================================================

Bank operation
--------------

Every signal that comes from the control column or along the quad is
registered where it enters the bank: ``issue_ptr``, ``closed_ptr``, the
lanes' bits of ``col_disable``, the ``cmd_free_*`` and ``cmd_ro_*`` commands
and the whole BIST bus. A lane therefore sees a tag issued, closed or
commanded, or its bus disabled, one cycle after the source register changed.

A column word enters the lane's 8-word input buffer. The lane decides on the
word at the head of the buffer in one cycle against its open pointer and the
registered issue pointer, and every word that leaves the buffer gives one
``credit_return`` pulse. A word for a later outstanding tag first closes the
open tag as empty (one close per skipped tag, each taken through the close
handshake) and is then decided again. A word for a closed or unknown tag is
dropped. An empty end-of-event word closes the open tag. A hit is taken when
the open event holds fewer than 255 hits and the free list is not empty.
Otherwise it is dropped with ``lost_valid``, and if it carries the
end-of-event flag it still closes the tag. The open pointer moves on when a
close is loaded into the lane's close register, so hits of the next tag are
stored while the close waits for the tag store. A word that would load another
close (an end-of-event word, or a word for a later tag) waits until the close
register is free. Walks never use the open pointer, only the tag store's
``closed_ptr``.

Port A: the chase and the masked write
--------------------------------------

Port A serves the initialization and the takes. A take costs two port A
cycles, a link read and a record write.

===== ========================================================================
Cycle Action
===== ========================================================================
T0    the head word is a hit that can be stored, port A is granted
T1    port A reads the link of the cell being taken, the count drops by one,
      the close is raised if the hit ends its event
T2    port A writes the record into the same cell with the record mask, a new
      take may be granted
T3    the link is in the capture register, and a take granted at T2 reads its
      cell from there
===== ========================================================================

Because the link of a free cell already points to the next free cell, a take
needs no write of the link, and the cells of an event end up chained in the
order in which they were taken. The capture register holds the link for one
cycle only. A take in that cycle uses it as its read address directly.
Otherwise ``free_head`` copies it. The bank sustains one hit every two cycles,
and a burst at one word a cycle waits in the input buffer.

A take that empties the free list discards its link read, since the link of
the last free cell is not yet valid.

The walks
---------

Each lane has one readout walk and two free walks. A walk waits until its tag
is no longer outstanding against the registered ``closed_ptr``, asks the tag
store for its field, and then chases its chain on port B at one cell every two
cycles. The read data is captured at the macro pins, and the following read
of the same walk uses the captured link as its address in the cycle after the
capture. A free walk reads the links of the first count minus one cells and so
finds the last cell of the chain. A readout walk reads every cell and sends
each record on. An event with no hit needs no read and no splice.

Port B serves one access a cycle in this order: a splice, the readout walk,
the older free walk, the younger free walk. With two lanes a turn bit that
toggles every cycle decides between the lanes. Free commands queue in an
8-entry free queue and start on the two free walks in turn. The free walks
splice in the order in which they started, so ``free_retire`` pulses come in
the order of the free commands.

In a readout, the lane's bit of ``cmd_ro_mask`` (bit ``FIRST_BUS + lane``)
selects whether its walk sends records at all. A walk that sends no records
behaves as a free walk. The bank reserves one output credit for every record
read and checks the row window on the capture register two cycles later. A
record inside the window goes to the output register, and a record outside it
gives its credit back. The walk issues no read while the bank holds no credit
(``ro_stall``), so its port B cycles go to the free walks. After its splice
the walk sends one token, once no record of the lane is on its way and a
credit is free.

The splice and the port rule
----------------------------

A walk that has reached the last cell of its chain joins the chain to the free
list with one port B write: the link of ``free_tail`` becomes the chain's head.
In the same cycle ``free_tail`` takes the chain's last cell and
``free_count`` grows by the chain's count.

The macro has no collision handling, so port A and port B must never access
one cell in a cycle in which either writes. Walk reads cannot meet port A.
They read cells of closed events only, and a close reaches the walks through
the tag store at least five cycles after the last record write of its event.
The splice, however, writes the free tail, which port A reads or writes when
the list holds one or two cells. The rule is that a splice waits in any cycle
in which port A accesses the cell in ``free_tail`` (the read of a take, the
record write of a take, or an initialization write). Port B then serves walk
reads in that cycle, and the splice goes through a cycle or two later.

The forwarding rule
-------------------

When a splice meets an empty free list, the link that it writes belongs to a
cell that has already been taken, and the allocator's last link read was
discarded. The splice therefore loads ``free_head`` with the chain's head
directly. In that case the old tail is the last cell taken, possibly a cell of
the event that is still open. Its new link points to the next cell that event
will take, so the chain of the open event stays intact.

A splice in the cycle of the take of the last free cell (count one) is not
such a case. The list is not yet empty, the splice write lands at the edge
before the take's link read, and the read returns the new head. A splice in
the cycle after, while the read of the last cell is on port A, waits under
the port rule.

Example (one lane, cells 0 to 2): event 5 holds cells 0 and 1, and cell 2 is
the only free cell, so ``free_head`` and ``free_tail`` are both 2. A hit of the
open event takes cell 2, and its link read is discarded. The free walk of
event 5 then splices: it waits while port A reads and writes cell 2, then
writes link(2) = 0, sets ``free_tail`` to 1, ``free_count`` to 2 and, because
the list was empty, ``free_head`` to 0. The next hit of the open event takes
cell 0, which its chain now reaches through link(2).

Initialization
--------------

After reset, and after every BIST run, the bank writes every cell once over
port A in 256 cycles: link to the next address, record zero, full mask. At the
start of a pass each lane sets its free list to all of its cells (head
``BASE``, tail ``BASE + CELLS - 1``, count ``CELLS``). ``init_busy`` is high
during the pass, and no word is decided and no port B access is made.
``init_done`` rises at the end of the first pass after reset and stays high
until the next reset, so the column port grants its credits once. A pass
after BIST starts two cycles after ``bist_done`` reaches the bank, so no
access follows a change of ``bist_en`` directly.

BIST
----

The bank registers the BIST bus where it arrives and drives the macro's BIST
pins from those registers, port A or port B as ``bist_port_b`` selects. The
data pins all carry ``bist_wdata`` and the mask is all ones. The read data is
taken in the same capture registers at the pins as in functional operation,
two cycles after the registered ``bist_check``, and all 32 bits are compared
with ``bist_expect`` delayed by two cycles. A mismatch sets the sticky
``bist_fail``, which clears in the cycle after ``bist_en`` rises at the bank.
While ``bist_en`` is high the lanes decide no word and make no access.

The 8-bank build
----------------

With ``LANES`` at 2 a bank serves buses ``FIRST_BUS`` and ``FIRST_BUS + 1``.
Lane 0 owns cells 0 to 127 and lane 1 cells 128 to 255, each with its own free
list, open event, walks, close port and tag-store field. The initialization
links cell 127 to cell 128, which is harmless because a list is bounded by its
count. Port A goes to the two lanes in turn when both have a take, so a bank
takes at most one hit every two cycles for both buses together. Port B and
the token grant alternate on a turn bit. Records carry the bus number
``FIRST_BUS + lane`` in ``out_data`` bits 27..24.

A disabled lane
---------------

A lane's ``disabled`` input is the bank's register of its bit of
``col_disable``. While ``disabled`` is high the tag check finds no tag
outstanding. The word at the head of the buffer is then dropped as a word for a
closed tag, with its ``credit_return`` and ``ev_word_drop``, one a cycle while
the bank runs. The drop waits neither for the close register nor for a take,
because it touches neither. The lane takes no hit, so it asks for no port A
cycle, and in the 8-bank build the other lane has port A to itself.

The bank runs (``run``) while it neither initializes, nor waits for the
initialization pass that follows BIST, nor has ``bist_en`` high. A bit that
changes while the bank does not run acts from its first running cycle, since
no word is decided and no tag is outstanding before it.

The lane's tags are ended by a forced close instead. In a cycle in which the
bank runs, the registered issue pointer differs from ``open_ptr``, the close
register is empty and no take of the lane is in its link read (``reading``
low), the lane loads the close register with ``open_ptr``, ``open_head`` and
``open_count`` and moves ``open_ptr`` on, exactly as an empty end-of-event word
for the open tag would. The close then waits for the tag store like any other.
Because the register must be seen empty first, forced closes come at most one
every two cycles, so in a burst of triggers faster than that the lane falls
behind and catches up after the burst. A forced close raises no ``lost_valid``, so it sets no bit of the
lost map.

A take granted in the cycle before the lane saw the bit completes. If its hit
ends the event, it closes the tag in its link read as usual. Otherwise the
forced close waits for the link read and is loaded in the record write cycle at
the earliest, one cycle after a hit that ends its event would have closed the
tag. By then the close carries that hit. ``open_count`` grew at the edge that
granted the take, and for the first hit of an event ``open_head`` took the
cell at the edge that ended the link read. The walks thus find the right count
and head, and they keep their margin after the last record write.

While ``disabled`` is high, ``flush`` is set and ``flush_end`` takes the
registered issue pointer in every cycle. The lane may have dropped words of
any tag up to ``flush_end``, so when ``disabled`` falls it must not wait for
those tags' words. The lane goes on with forced closes while ``flush`` is set
and ``open_ptr`` differs from ``flush_end`` (``flushing``), and decides no word
meanwhile, so the words wait in the buffer and hold their credits. Once
``open_ptr`` reaches ``flush_end``, ``flush`` clears and the lane decides words
against ``open_ptr`` again, which then names the first tag issued after its
last disabled cycle. Words of the tags closed before are then dropped as words
for a closed tag. A close still in the register completes as loaded.

For example, with bus 10 disabled through 57 triggers at one a cycle (tags 0
to 56), the lane has closed only part of them when its bit clears, and
``flush_end`` is 57. It force-closes the rest after the clear, and its words
for tag 57 and later are decided as usual.

The lane's ``open_any`` is high while the registered issue pointer differs from
``open_ptr``, that is, while the lane has an outstanding tag. The bank
registers it as its ``col_open`` bit, and the register file registers it once
more where it arrives, so COL_OPEN lags the lane by two cycles.

Model check
-----------

The list protocol is checked with two Murphi models in ``model/``, run by
``make model`` in that directory (rumur, then ``gcc -O2 -mcx16``, four threads,
240 s limit for each run). Deadlock detection is rumur's default (a state
from which no rule changes anything fails), except in the runs of
``bank_disable.m`` below.

``bank_messages.m`` is the message model. It holds the trigger, the column
buses (including a bus that loses an end-of-event word), the lanes' tag
check, the tag store's close writes and closed pointers, the drain's readouts
and free dispatch, the walks as single steps, the tokens, the retires and the
tag release. It asserts that closes are in order, that a walk reads the field
of the current use of its tag and finds as many cells as the count, that
retires follow the dispatch order, and that no tag is released while a lane
holds its cells or has not closed it. Its liveness property is that every tag
can be released.

``bank_pipeline.m`` is the cycle model of one lane. One rule is one clock
edge, with port A's read, write and capture register, the discard, port B's
walks, splice and capture register, the free list registers and the
forwarding rule as the RTL has them. Field responses come after a fixed close
latency, and the readout stall is a free input at every edge. It asserts that
the two ports never meet on a cell with a write, that the allocator takes only
free cells, that walks stay on their chain, that a readout returns its
records in order and unaltered, and that every spliced chain is as long as
its count. Its invariants are that the free list, read through the memory from
its head, holds exactly the free cells and ends at ``free_tail``, and that
every held cell belongs to a live event. Its liveness property is that the
lane can always return to all cells free with no walk running.

================================ ===================================== =========== ============ ======
Run                              Sizes                                 States      Rules fired  Time
================================ ===================================== =========== ============ ======
bank_messages                    2 banks, 2 tags, 1 cell, cap 1,       3,444,710   16,852,189   99 s
                                 buffer 1, queues 2
bank_pipeline                    3 cells, cap 2, 2 events, latency 2   257,165     1,097,948    6 s
bank_pipeline_safety             3 cells, cap 2, 3 events, latency 2,  5,175,191   27,192,188   43 s
                                 no liveness
================================ ===================================== =========== ============ ======

All runs end with no error, and ``make model`` runs these three and the two
runs of ``bank_disable.m`` in 6 min 41 s with compilation. The liveness proof of the
pipeline model at 3 events did not finish within 25 minutes, so the pipeline
liveness is proved at 2 events only. Three events are needed for a free walk and a readout walk to
run while a third event is open, and that case is covered for safety and for
the absence of stuck states, but not for liveness. A mutated model in which
the splice ignores port A fails with the assertion on the free tail within a
few seconds.

A third model, ``bank_disable.m``, is the cycle model of one lane with the
column bus disable, from the column word to the tag release. Its tag check,
close register, forced close and flush after a clear follow the lane RTL, and
its ports and free list follow ``bank_pipeline.m``. The disable that the lane
sees is a free input at every edge, and the column may stop for good.
Triggers may also stop for good. From then on the sender sends only the words
it still owes for tags in use, and the disable may fall but not rise again
unless the column has already stopped. The model asserts that a disabled lane
stores and closes nothing on a word, that closes are in order and never
overwrite a pending close, that no forced close falls in the cycle of a
take's link read, that a close carries as many hits as the lane stored for
its tag, and the port and chain assertions of ``bank_pipeline.m``. An
invariant keeps ``flush_end`` between ``open_ptr`` and the issue pointer while
``flush`` is set. Its first liveness property is that every tag can be closed
and freed. The second is that once triggers have stopped and the column has
sent every word it owes, every tag can still be closed and freed. A run whose
triggers have stopped ends in a state that no edge changes, so this model runs
without rumur's deadlock check, and the second property judges such states.
``make model`` runs it with liveness at one cell, a cap of one hit and two
tags (251,628 states, 85 s), and for safety alone at two cells and a cap of
two without the trigger stop (2,979,282 states, 145 s), with no error. At two
threads the safety run does not finish within the limit.

``make model-bad`` runs five broken lanes: a forced close over a busy close
register, a disabled lane that stores, a forced close during a take's link
read, the lane without forced closes behind a silent bus, and the lane
without the flush. Each fails on its own property (3 min 17 s in all). In the
last, the bus is disabled for one cycle while the close register holds the
previous close, the only word of the newest tag is dropped in that cycle, and
after the clear the lane waits for a word that never comes again.

The model found one case that the text had missed. A sender that lags a whole
rotation of 64 tags behind the triggers while its bus is disabled can, after
the clear, send a word for a tag that has since been freed and issued again,
and the lane takes it as a hit of the new event. The passing model holds back
such a trigger. The integration notes' rule that a bit is cleared only while
the bus's sender is at an event boundary, holding no word of an earlier event,
rules the case out. STATUS.IDLE alone does not, since it sees only the input
buffer and the credits. The run ``disable_lag`` shows the outcome: the word is
stored as a hit of the new event and read out in its frame. At the safety sizes a forced close carries at most one hit, so the
forced close of an event of two or more cells was not reached, and liveness
is proved at one cell only.

Left out of the models:

* the other lane of a two-lane bank (``OTHER_LANE`` is false), the tag
  store's arbitration and the field request queue of a lane (a fixed latency
  stands for them), the input buffer timing and the output buffer beyond its
  stall,
* sizes of the design (256 cells, 255 hits, 64 tags, 8-word buffers),
* the row window (the message model sends every record or none),
* initialization and BIST,
* in ``bank_messages.m`` and ``bank_pipeline.m``, the column bus disable of
  release 1.2, which ``bank_disable.m`` holds instead.

The two-lane bank, the field queue, the window, the output credits and BIST
are exercised instead by the bank testbench at both lane counts.

Decisions taken in the models and the RTL:

* A splice waits for any port A access to the free tail, rather than
  forwarding data between the ports.
* A splice onto an empty list forwards its head to ``free_head``, and a take
  that empties the list discards its link read.
* Splices go before walk reads on port B, and the readout walk before the
  free walks.
* Free walks splice in the order in which they started, to keep the retire
  order.
* A close latency counts down in the cycles after the close whether or not a
  walk for the tag has already started. Earlier runs of the pipeline model
  stopped counting once the walk had started. They used rumur's weaker
  deadlock check, which hid the resulting stuck walk. The sequence is kept as
  a port test in ``tests/cases/bank_free_during_close.txt``.
* When a bus loses the end-of-event word of the newest tag, its lane can only
  close that tag on a word of a later tag, so the message model keeps the
  newest end-of-event word of every bus. A bus that never ends a tag holds that
  tag in use until its next tag's word arrives
  (``tests/cases/bank_lost_eoe_newest.txt``).

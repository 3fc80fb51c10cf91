Umbrine-RDO specification
=========================

Umbrine-RDO is the two-level trigger readout buffer in the digital periphery of
the tracker pixel chip. It lies below the pixel matrix and is built as one flat
block in IHP SG13G2 at 160 MHz. It takes first-level triggers from the chip's
command decoder, gives each one a tag in rotation and broadcasts the tag to the
matrix. The matrix returns the triggered hits on 16 credit-based column buses.
Sixteen banks store them as linked lists in two-port SRAMs, and on the
second-level decision the drain either reads the event out to the serializers
or frees its cells unread.

What is seen at the ports and registers is given in *Umbrine-RDO interface*.
This document gives the units, their interfaces and the rules that the RTL and
the reference model share. The floorplan, power grid and clock tree are in
*Umbrine-RDO floorplan*, and the bank's list protocol and its model check in
*Umbrine-RDO bank*.

The RTL is frozen at commit ``d93c921`` (the reset synchronizer's test bypass
as a kit mux), the last change that the first routed runs called for. From
there on an RTL change needs a reason from a report, a review or a failing
test, and its commit message gives that reason.

Release 1.2 added the column bus disable (*Umbrine-RDO interface*, section
Column bus disable) as an ECO of the routed database of release 1.1 (commit
``5457dce``), with the RTL and testbench changes kept as patches. From release
1.3 on the change is part of the RTL and the testbench, which equal release
1.2's patched copies file for file, and the block is laid out anew from them.
Releases 1.1 and 1.2 still build from their own commits (``make final`` at
``5457dce``, ``make eco-final`` at ``499f00d``).

Sizes
-----

=================== ======================================================
Parameter           Value
=================== ======================================================
``NUM_BANKS``       16, or 8 with two column buses (lanes) a bank
lanes a bank        ``16 / NUM_BANKS``
cells a bank        256, or 128 a lane with two lanes
tags                64, in rotation
issue and closed    7-bit sequence counters, so that 64 tags in use
pointers            differ from none
pool                8 accepts and region-of-interest requests
free queue          8 tags a bus
walks a bus         one readout and two frees at once
input buffer        8 words a bus
output buffer       8 words a bank
=================== ======================================================

Clocks and resets
-----------------

``clk`` runs the whole block but the APB slave, which runs on ``pclk``. The two
are asynchronous in functional operation. In scan test the tester drives both
from one 40 MHz source.

Each reset is asserted asynchronously and released through ``rdo_reset_sync``
(two flip-flops, bypassed when ``test_mode`` is high). ``core_rst_n`` resets
every register of the core domain that has a reset, and ``apb_rst_n`` those of
the APB domain. The APB slave also keeps its own view of the core reset: a
third ``rdo_reset_sync``, clocked by ``pclk`` and reset by ``rst_n``, tells it
that the core is down for at least two ``pclk`` edges after any pulse of
``rst_n``, however short.

Registers that hold data across a clock crossing (APB address, write data,
direction, read data and error flag) have no reset, and change only while the
handshake is idle on both sides. A reset of one domain then never changes data
that the other domain may still sample.

Clock gates are ``rdo_clock_gate`` (ports ``clk``, ``enable``, ``gated_clk``)
around ``sg13g2_slgcp_1``. Every register group with a common enable (FIFO
entries, pool entries, field registers, counters, configuration) sits behind
one. The gate's test enable is tied low in the RTL and joined to ``scan_en``
by scan insertion, with the chains, so no unit carries a scan port.
Synchronizers are ``rdo_sync`` (two flip-flops, reset to zero, ports ``clk``,
``rst_n``, ``d``, ``q`` and parameter ``WIDTH``). SRAMs are behind
``rdo_sram_2p`` and ``rdo_sram_1p``, which tie ``A_DLY`` and ``B_DLY`` to 1 and
drive the BIST clock pins from the macro clock. No SRAM port is written and
read in one access, in function or in BIST (the macro would return the
written word).

Clock gating
~~~~~~~~~~~~

Release 1.4 puts the register groups that release 1.3 clocked in every cycle
behind gates wherever their value changes in few cycles. A gate's enable is high
in every cycle in which the old code could load the group, so no register ever
holds a different value than before, and no port changes in any cycle. Every
enable is built from registers of the unit or of its neighbour through shallow
logic, never from a primary input. The column port registers at the north edge
stay on the free-running clock: their enable would be the incoming
``col_valid``, which arrives 4.1 ns into the cycle and would leave the gate no
time.

=========== ============================================ ====================================================
Unit        Registers                                    Enable
=========== ============================================ ====================================================
bank        BIST bus copies (``bist_men_q`` to           ``bist_en``
            ``bist_expect_q``, 15 bits)
bank        comparator pipeline and ``bist_fail``        ``bist_en_q || bist_en_d``
bank        ``init_addr``                                ``init_start || init_active``
bank        ``issue_q``, ``closed_q``                    ``issue_ptr != issue_q || closed_ptr != closed_q``
bank        ``a_write_addr``                             ``a_read``
lane        ``open_ptr``, ``close_tag``,                 ``close_now || close_read``
            ``close_head``, ``close_count``
lane        ``open_head``                                ``reading && read_first``
lane        ``field_req_tag``, ``field_req_walk``,       ``|want_field``, ``field_req_valid`` or
            ``resp_walk``, ``resp_fill``                 ``field_resp_valid``
lane        ``lost_tag``                                 ``close_valid``
walk        ``cur``, ``left``                            ``state == FETCH && field_resp``, ``read_want``
                                                         or ``fresh``
trigger     ``in_use``, ``issue_ptr``, ``tags_in_use``   ``l1_q | release_ro_valid | release_free_valid``
trigger     ``decided``                                  ``l1_q | l2_valid_q``
trigger     ``reject_map``                               ``l1_q | l2_valid_q | reject_clear_valid``
trigger     ``decision_tag`` to ``tag_id``               any of ``decision_valid``, ``stage2_valid``,
                                                         ``stage3_valid`` and ``tag_valid``
trigger     ``filled``                                   ``l2_valid_q | pool_pop``
trigger     ``lost_set``; ``lost_bits``                  ``|lane_valid | |lost_set``; ``l1_q | |lost_set``
drain       ``group_any``, ``group_first``,              ``|reject_map | |group_any | reject_clear_valid``
            ``rest_any``, ``rest_first``,
            ``search_group``
drain       ``sent``; ``last_tag``, ``free_tag``         ``dispatch | |sent``; ``dispatch``
drain       ``retired``                                  ``|retire_q | release_head``
drain       queue count and pointers,                    ``dispatch | release_head``
            ``release_free_tag``
framer      ``lost_in``; ``tokens``                      ``lost_map != lost_in``; ``send_header | take_token``
registers   ``col_disable``                              ``write_col_disable | ~rst_n``
registers   ``lane_sum`` of counters 3 to 7              ``|lane_events | lane_sum != 0 | ~rst_n``
column port ``held``, ``granted``                        ``(pay ^ use_credit) | first_grant``
output buf. ``count``, ``write_ptr``, ``read_ptr``       ``push | pop``
tag store   ``pointer`` of each lane; arbiter ``last``   ``write_done`` of that lane; ``grant``
=========== ============================================ ====================================================

Two enables rest on the timing of a neighbour. The decision tag trails
``issue_ptr``, which steps only at the edge after an accepted trigger, so each
stage's tag can change only in a cycle in which one of the four valids is
high. The BIST engine raises ``bist_en`` two cycles before its first access
and drops it two cycles after its last, so the bus copies take the idle bus
before their gate closes, and the comparator, two stages deep, sees the last
read while ``bist_en_q`` or ``bist_en_d`` is still high. In ``rdo_regs`` the
reset terms are the register file's reset (``core_rst_n``, or ``rst_n``
directly while ``test_mode`` bypasses the synchronizer).

The lane's free list ends (``free_head``, ``free_tail``) stay on the
free-running clock. Behind gates whose enables cover every load, ``free_tail``
alone gave wrong records in the sign-off simulator's 16-bank workload and full
runs, and ``free_head`` alone in 15 of the 20 runs of the 8-bank bench, though
every run matched release 1.3 in the project's own simulator, with 16 and with
8 banks. ``free_tail`` behind a gate held open passed. The cause was not found.

Unit interfaces
---------------

Every signal between units is registered at its source. A signal that runs
between the control column and a quad, or along the length of a quad, is
registered again where it arrives, so no path with logic on it is longer than
about half the die. The crossing itself is then a wire with repeaters from one
register to the next, and from the control column at the west end to the far
quad it runs most of the die's width in one cycle. Pulses are one cycle wide. A
handshake named valid and ready moves a word at an edge where both are high,
and valid, once high, stays high with stable data until the word moves.

Column port (``rdo_col_port``, one a bus)
    Registers the column word at the pin and forwards it (``word_*``) a cycle
    later. Keeps the count of credits that the sender holds (granted and not
    yet used). When ``init_done`` from its bank is first high after reset it
    owes 8 credits, and it owes one more for each ``credit_return`` pulse. It
    pays one owed credit a cycle on ``col_credit`` from a register at the pin.
    A word that arrives while the sender holds no credit is not forwarded and
    gives ``ev_no_credit``. ``credits_home`` is high while the sender holds 8
    credits and none is owed.

Bank (``rdo_bank``, ``NUM_BANKS`` copies)
    Holds, for each lane, the input buffer, the tag check, the open event, the
    free list and the walks, and one ``rdo_sram_2p`` for all lanes. Port A does
    the ingest and the initialization, port B the walks and splices. The
    bank's operation and the list protocol are in *Umbrine-RDO bank*. Its
    interfaces:

    ``word_*``, ``credit_return``
        The column word enters the input buffer. Every word that leaves the
        buffer gives one ``credit_return`` pulse.
    ``init_done``, ``init_busy``
        ``init_busy`` is high while the store initializes (after reset and
        after BIST). ``init_done`` rises when the first initialization after
        reset ends and then stays high until the next reset.
    ``issue_ptr``
        The trigger's issue counter. A tag ``t`` is outstanding for a lane
        whose open pointer is ``o`` when ``(t - o) mod 64 < issue_ptr - o``.
    ``col_disable``
        One bit a lane from COL_DISABLE in the register file, registered where
        it enters the bank and given to the lane (``rdo_bank_lane``) as its
        input ``disabled``. Like ``issue_ptr`` it crosses from the control
        column to the bank in one cycle, as a register-to-register wire with
        repeaters. On the die of 4,029 x 1,357 um that is about 3.5 to 3.9 mm
        to the banks of the far quad. In the ECO's layout these paths have
        about 2.1 ns of setup slack at the slow corner, on sign-off's
        parasitics (``runs/release_1_2.rst``). While the bit is high the
        lane's tag check finds no tag outstanding, so the lane drops every
        word, and it closes the tags that it has not yet closed, one at a time,
        with the hits stored so far (*Umbrine-RDO bank*, section A disabled
        lane).
    ``col_open``
        One bit a lane, registered in the bank, from the lane's output
        ``open_any``, which is high while the registered ``issue_ptr``
        differs from the lane's open pointer. It goes back to the register
        file in one cycle over the same distance, as ``free_retire`` goes to
        the drain.
    ``close_*``
        One close a lane at a time, as a valid/ready handshake with the tag,
        the head cell and the hit count of the event (0 to 255). The lane
        advances its open pointer when it loads the close, so hits of the
        next tag go on while the tag store is busy, and a word that would
        load a second close waits.
    ``closed_ptr``
        The tag store's count of closes written for the lane. A walk for tag
        ``t`` may start once ``t`` is no longer outstanding against
        ``closed_ptr``.
    ``field_req_*``, ``field_resp_*``
        A lane asks for its field of tag ``t`` (valid/ready), and the 16-bit
        field (count in bits 15..8, head in bits 7..0) comes back as a pulse
        of ``field_resp_valid``. Responses come in request order.
    ``cmd_free_*``
        Broadcast to every bank: free tag ``t`` on every lane. Each lane queues
        up to 8 such tags and frees them in order, two at a time.
    ``cmd_ro_*``
        Broadcast to every bank: read out tag ``t``. A lane whose bit of the
        mask is set sends each record whose row lies in the window; every other
        record is freed unread. The drain sends an accept with the mask all
        ones, less the buses disabled when the readout starts, and the window 0
        to 255. One readout is outstanding at a time.
    ``free_retire``
        A pulse when a lane has spliced the cells of a freed tag onto its free
        list, in the order of the free commands.
    ``out_valid``, ``out_data``, ``out_credit``
        Records and tokens to the bank's output buffer, with credit flow
        control (8 credits after reset, one back on each ``out_credit``).
        ``out_data`` is 29 bits: bit 28 token, bits 27..24 bus, bits 23..0 the
        record. A lane sends one token (record zero) when its readout walk has
        ended and its cells have been spliced, after its last record.
    ``lost_valid``, ``lost_tag``
        A pulse with the tag when the lane drops a hit of an outstanding tag
        for lack of a cell or at the count of 255, or closes a tag by a skip.
    ``ev_*``
        Event pulses for the counters, one bit a lane.
    ``bist_*``
        The BIST bus and the macro's sticky fail bit.

Output buffer (``rdo_obuf``, one a bank)
    An 8-word FIFO in the quad's south band. It returns ``in_credit`` when a word
    leaves, and feeds the quad merge through a registered valid/ready output.

Tag store (``rdo_tag_store``, one a quad)
    One ``rdo_sram_1p`` (64 words of 64 bits, one 16-bit field a bus, bus
    ``4q + f`` in bits ``16f+15..16f``). Arbitrates round-robin among the four
    lanes' close writes and field reads, one access a cycle. A close is a masked
    write of the lane's field. The lane's ``closed_ptr`` advances in the cycle
    after the write has been made, never before. A field read returns the
    lane's 16 bits.

Trigger (``rdo_trigger``)
    Port registers for ``trg_*`` at the west pins. A trigger sampled at edge N
    is decided at edge N+1: it is accepted when ``enable`` is high, the stores
    are not initializing, BIST is not active and the tag ``issue_ptr[5:0]`` is
    not in use. An accepted trigger sets the tag in use, clears its decided,
    reject and lost bits, and increments ``issue_ptr``. Three more register
    stages give ``tag_valid``, ``tag_id`` and ``trg_refused`` at edge N+4, from
    registers at their pins.

    A second-level request sampled at edge M is decided at edge M+1 against the
    in-use and decided maps as they stand after edge M (so a trigger decided at
    edge M+1 is not yet seen). Outcomes are in *Umbrine-RDO interface*. A
    reject sets the tag's bit in the 64-bit reject map. An accept or region of
    interest enters the 8-entry pool (tag, type, mask, window). The unit also
    holds the 64-bit lost map, set by the lanes' ``lost_*`` pulses and cleared
    when the tag is issued. A release from the drain clears the tag's in-use
    bit. ``idle`` is high when no tag is in use and the pool and reject map
    are empty.

Drain (``rdo_drain``)
    The readout engine takes the pool's head (``pool_pop``), sends ``cmd_ro_*``
    to the banks and ``frame_start`` to the framer, waits for ``frame_done``,
    and then releases the tag (``release_ro_*``) and counts the frame. When it
    takes the pool's head it clears the bits of ``col_disable`` from the
    request's mask (all ones for an accept), and it uses the result both as
    ``cmd_ro_mask`` and as the frame's mask, so a readout keeps the buses that
    it took at its start. The free engine finds the first set bit of the reject
    map in rotation order from the tag after the last one that it dispatched,
    clears it (``reject_clear_*``), sends ``cmd_free_*`` and enters the tag in
    an 8-entry dispatch queue. Each lane retires the queue's entries in order,
    and the head entry is released (``release_free_*``) once every lane has
    retired it. A free is dispatched only while the queue has room, at most one
    every other cycle. ``idle`` is high when the queue is empty and no readout
    runs.

Merge (``rdo_merge``, four quad merges and the root)
    A 4:1 merge of 29-bit words with a registered valid/ready skid buffer on
    each input and on the output, round-robin among the inputs that have a word.

Framer (``rdo_framer``)
    On ``frame_start`` it sends the header, then every hit word that the root
    merge delivers, and counts tokens. The header's mask is the drain's
    ``frame_mask`` for both types of readout (in release 1.1 an accept always
    showed 16'hFFFF). After the 16th token it sends the trailer, with the
    truncation bit from the lost map and the number of hit words, and pulses
    ``frame_done`` once the trailer has entered the output register slice. The
    ``ro_*`` ports come from a two-entry register slice.

APB slave (``rdo_apb``) and register file (``rdo_regs``)
    The crossing is a four-phase handshake. The slave raises ``xfer_req``
    with ``xfer_addr`` (word address, ``apb_paddr[11:2]``), ``xfer_write`` and
    ``xfer_wdata`` held stable, and lowers it once it has seen ``xfer_ack``.
    The register file synchronizes ``xfer_req``, makes the access when it sees
    it high, raises ``xfer_ack`` with ``xfer_rdata`` and ``xfer_err`` held
    stable, and lowers it once it sees the request low. After its own reset
    the register file ignores the request until it has seen it low. The slave
    starts a new request only while the synchronized acknowledge is low. While
    its view of the core reset is asserted, an access phase completes in its
    first cycle with ``apb_pslverr``, and a pending request is dropped and its
    access completed the same way.

    The register file holds COL_DISABLE, loaded from bits 15..0 of
    ``xfer_wdata`` (the only bits of a write that it uses) and cleared by the
    core reset alone, and drives it as ``col_disable`` to the drain and the
    banks. It registers the banks' ``col_open`` where it arrives and returns
    that register as COL_OPEN. Because ``xfer_addr``, ``xfer_write`` and
    ``xfer_wdata`` have no reset and hold while ``xfer_req`` is up, a
    ``presetn`` during a write of COL_DISABLE cannot change them. The write
    takes effect with all 16 bits if the register file has synchronized the
    request, and is lost otherwise.

BIST (``rdo_bist``)
    A March C- engine: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    down(r1,w0), up(r0), over addresses 0 to 255 with all data bits equal to
    the background bit. It drives one broadcast bus, registered: ``bist_en``
    (the macros' BIST_EN), ``bist_men``, ``bist_wen``, ``bist_ren``,
    ``bist_addr``, ``bist_wdata``, ``bist_port_b`` and, with each read,
    ``bist_check`` and ``bist_expect``. Every bank and tag store registers the
    bus, drives its macro's BIST pins from those registers, captures the read
    data at the pins, compares it with ``bist_expect`` delayed to match, and
    sets its sticky fail bit on a mismatch. The fail bits clear when
    ``bist_en`` rises. A tag store takes only addresses below 64. Two-port
    macros run the March on port A, and the last element, up(r0), also on
    port B. No access is made in the cycle before or after a change of
    ``bist_en``. ``done`` pulses at the end, and the banks then initialize.

Verification
------------

The testbench drives the block at its ports and checks every output against
the reference model: each broadcast and refusal, every credit pulse, every
word of every frame, the counters and STATUS. A run is named by its ``+test=``
argument, and every run must pass on the RTL and on both netlists.

============ =================================================================
Run          Checks
============ =================================================================
workload     every bus at one hit per two cycles in bursts of 8 and one
             trigger in ten accepted: at least 8,000 hits stored per 1,000
             cycles, no refusal and no dropped hit. It prints the first and
             last edge of this sustained window (``sustained_start_ns``,
             ``sustained_end_ns``), over which power is taken
roi          region-of-interest requests with masks and row windows, in any
             tag order, with ``ro_ready`` low at random
credits      bursts at one word a cycle against the credits, and words that
             come without a credit while the stores initialize
full         a full bank, the 255-hit limit, the truncation mark, a reject
             during a burst and long events on one bus
protocol     lost end-of-event words, skipped, closed and unknown tags, and a
             truncation mark from every bus for every tag
backpressure ``ro_ready`` held low through requests of every type, with the
             pool full
refuse       refusals with CTRL.ENABLE low, with all 64 tags in use and during
             BIST, and requests in the cycle of their trigger
apb          every register, error responses and counter clearing
bist         BIST passing and refused while busy, and a trigger in every
             cycle across its end. Two more runs make macros fail
             (``+bist_fault_mask`` 0xAAAAA and 0x55555)
reset        both resets from a random state, each alone in mid-traffic, at
             minimum length in every cycle of an APB transfer, and the
             bypass in ``test_mode``
============ =================================================================

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic, and the runs must catch 26 and 14 of them. The runs catch 26
of 30 and 20 of 20, with 99.8% of lines and 99.1% of branches covered
(``signoff run --only bench,coverage,mutants`` on commit 8e86fe4). The four
survivors of the draw are answered below. Each has a patch in ``tests/cases``
that makes it, and ``make mutant-proof-N`` runs the equivalence checker on the
patched RTL against the RTL. Where the checker gives no answer,
``make mutant-pdr-N`` tries the same pair with the open tools (a miter of both
designs, proved by ABC's ``dprove``). A proof on a cut keeps only the units
that hold the reason, and every other port of those units is free, so it holds
whatever the rest of the block does.

.. list-table::
   :header-rows: 1
   :widths: 6 20 30 44

   * - Mutant
     - Place
     - Change
     - Verdict
   * - 13
     - BIST engine, ``active`` in the last idle state (``rdo_bist``, line 101)
     - ``active`` takes its complement while the engine waits to finish, so
       it falls one cycle before ``done``
     - No effect at the outputs, because the trigger unit keeps refusing
       until the stores have initialized and BIST_BUSY keeps STATUS.IDLE low.
       Not proved. ``make mutant-proof-13`` runs on the block with every unit
       but the BIST engine, the register file, the trigger unit and the
       banks' own logic cut out, and the equivalence checker gave no answer
       (exit 2 after 8 minutes). ``make mutant-pdr-13`` on the same cut gave
       none within 10,800 s.
   * - 16
     - Bank 5, clock pin of the free command's clock gate
       (``rdo_clock_gate``, line 10)
     - inverted, so the bank loads the tag of a free command on the falling
       edge, half a cycle early
     - No effect, because the drain dispatches a free at most every other
       cycle and the lane takes the tag a cycle after either edge. The
       equivalence checker gave no answer on the cut of the drain and bank 5
       (``make mutant-proof-16``, exit 2 after 25 minutes).
       ``make mutant-pdr-16`` proved the pair equal on the same cut
       (networks equivalent after 671 s, with an invariant of 2,270 clauses).
   * - 21
     - Trigger unit, ``~release_same`` in ``release_free_hit``
       (``rdo_trigger``, line 141)
     - stuck at 1, so a free release counts even when a readout release of
       the same tag comes in the same cycle
     - No effect, because a tag is read out or freed, never both in one use,
       so the two releases never name one tag at once. Not proved. The
       equivalence checker gave no answer on the cut of the trigger unit and
       the drain (``make mutant-proof-21``, exit 2 after 18 minutes), and
       ``make mutant-pdr-21`` gave none within 5,400 s. Neither did ABC on
       the property that the RTL never meets the case (7,200 s).
   * - 30
     - Bank 12, ``!field_req_valid`` in ``field_load``
       (``rdo_bank_lane``, line 386)
     - stuck at 0, so the lane loads a field request only while the tag
       store is ready
     - Survives. The lane's field reads come a cycle later when a second
       walk asks while the first waits for the tag store. At the ports this
       moves the cycle in which hit words leave and their order between
       buses, which *Umbrine-RDO interface*, section Readout stream, leaves
       free, so no test of the specified behaviour can fail on it, and no
       proof applies because the outputs do differ. In a cycle-by-cycle
       comparison of the outputs the twelve runs showed no difference, and
       a further run of ``refuse`` with seed 22 sent the hit words of bus 12
       in another order among those of the other buses.

Release 1.2 runs
~~~~~~~~~~~~~~~~

Release 1.2 added a test of the column bus disable to seven of the twelve runs
above, in the testbench and reference model that the RTL now carries (``make
bench``, and ``make bench8`` for the 8-bank build). The 8-bank bench keeps the expectations of its build, so
its workload run asks for half the sustained ingest (4,000 hits per 1,000
cycles), and the 8,000 of the specification's limits holds for the 16-bank
build only. Coverage and the mutant check are held to the
same limits as in release 1.1 (26 of 30 mutants and 14 of 20 in control logic).

Further tests check the column bus disable against the reference model. Sign-off
allows twelve runs, so each follows a test of release 1.1 in the same run, from
a double reset of its own. COL_OPEN is checked in quiet states, in the stall
and while one bus holds a tag, and a clear is made with triggers stopped
(*Umbrine-RDO interface*, section Column bus disable).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``refuse,silent``
     - bus 5 stops inside the event of tag 17 while triggers and decisions
       go on, and every trigger is refused within 64 more. COL_OPEN reads
       only bus 5 on every read, a read-modify-write of COL_DISABLE takes
       it out, and triggers, readouts and frees go on, with no hit of bus 5
       in a frame and its header bit clear
   * - ``roi,disable_all,disable_lag``
     - all 16 buses disabled: every tag closes empty, triggers (one a cycle
       in a burst, with every bus sending) go on being accepted, and each
       readout is a frame with mask 0, no hit and a count of 0; the buses
       then return with triggers stopped. Then a bus disabled through 140
       triggers that sends, after the clear, a held-back word of a tag's
       earlier use: it is stored in the new event (*Umbrine-RDO bank*,
       section Model check)
   * - ``credits,disable_sustained``
     - the sustained workload with bus 7 disabled and its sender going on:
       every word of it dropped and counted in ``CNT_WORD_DROP``, its
       credits returned, and at least 7,500 hits stored per 1,000 cycles on
       the other fifteen buses, printed as ``one_disabled_hits_per_kcycle``
       and held as a goal by the sign-off of release 1.2
   * - ``protocol,disable_traffic``
     - a bit set and cleared with a trigger, a request and a word placed in
       each core cycle of the APB write (offsets 0 to 27 after the setup
       cycle), the reference model allowing either value until every lane
       has the new one. The bus pauses its sender for the set, and triggers
       stop for the clear
   * - ``reset,disable_reset``
     - ``rst_n`` alone and ``presetn`` alone in mid-traffic with buses
       disabled, each followed by an APB access in the first cycle it may
       come, a write of COL_DISABLE while ``rst_n`` is low, and ``presetn``
       in each cycle of a write of COL_DISABLE (old or new value, never a
       mix)
   * - ``bist,disable_bist``
     - BIST with bus 11 disabled, bus 12 disabled while BIST runs, and words
       of both waiting in their buffers through it and dropped after
   * - ``apb,silent_two``
     - ID 8'h12, COL_DISABLE's sixteen bits, and 0x014 and 0x018 answered
       without an error. Then bus 5 stops inside the event of tag 17 and,
       from the 41st trigger on, bus 3 sends only the first hit of each
       event, so that in the stall it has not closed the newest tag.
       COL_OPEN reads buses 3 and 5, also after a wait with CTRL.ENABLE
       low, and a read-modify-write disabling both lets the block go on.
       Bus 11 then stops as well: a second stall, COL_OPEN reads only bus
       11, and a third disable lets the block go on. Bus 11 cleared at
       STATUS.IDLE with its sender still silent brings the stall back
       (COL_OPEN bus 11 again), and a new disable clears it. Bus 3 cleared
       at STATUS.IDLE, its sender whole again, is read out again
   * - ``make bench8``
     - the 8-bank build with the same tests, with bus 7 disabled beside
       bus 6 in one bank at the full rate of its build (3,750 hits per
       1,000 cycles for the other fifteen), and ``disable_lag`` and
       ``silent_two`` (buses 3, 5 and 11 lie in three banks). The 8-bank
       build with one bus disabled has no throughput target
   * - ``make bench-clear``
     - the test ``disable_clear``, which a patch adds to a copy of the
       testbench, in both builds: bus 10 disabled through 57 triggers at one
       a cycle with its sender sending every word it owes, the bit cleared
       just after its last word and every tag rejected with no further
       trigger. No tag may stay in use 3,000 cycles after the first reject,
       STATUS.IDLE and COL_OPEN 0 follow once CTRL.ENABLE is low,
       ``CNT_WORD_DROP`` counts the 57 words, and a later accept carries
       bus 10's hit. A second phase sets and clears the bit inside a burst of
       48 triggers. ``make bench-clear-bad`` runs it on release 1.4's RTL,
       where both builds must fail with tags still in use

No run has words sent without a credit on a disabled bus, a clear while
triggers still come, or a clear of a silent bus other than at STATUS.IDLE.

The free engine queues rejected tags in rotation order, whether their tags
are closed or not, eight at most, and the lanes retire the queue in order
(section Unit interfaces, the drain). A rejected tag that a
stuck bus never closes therefore holds back the frees of later rejects. The
reference model of release 1.1 holds a rejected tag free 3,000 cycles after
its decision and last close, which a second stall breaks (``silent_two``
failed so at seeds 1 and 28 before the change). The patched model counts the 3,000 cycles from the
close of any other rejected tag that stayed open more than 1,000 cycles after
its decision, and makes no prediction while such a tag is still open.

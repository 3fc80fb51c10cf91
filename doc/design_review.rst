Umbrine-RDO design review
=========================

Before any design work the plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across the block's edges and corners, the clock and power plans,
and the design's own hazards. Only faults that could be shown with a failing
case were kept. The plan was then fixed, and *Umbrine-RDO specification* and
*Umbrine-RDO interface* describe the fixed design. Rows R1 to R13 come from that
review, rows R14 to R17 from a second review of the fixed plan, row R18
from the four-state check of the routed netlist, rows R19 to R22 from a
reading of the routed block's power, grid and clock figures, and rows R23 to
R32 from a review of the clock structure for release 1.1 against the
requirements, in which the reviewer read only the requirements and the
floorplan's clocking section. Rows R33 onward come from a review of the release
1.2 specification change (the column bus disable), in which the reviewer read
only the requirements and the changed sections. Rows R49 onward come from a
review of release 1.4's clock gating (*Umbrine-RDO specification*, section
Clock gating), in which the reviewer again read only the requirements and the
changed sections, and each was then checked against the RTL.

A high fault gives wrong events or stops the block in ordinary operation, a
medium one does so after an error, in a corner case or in the 8-bank build, and
a low one is a layout margin that the plan had wrong or a layout fault that
leaves the events right. A bench run is named by its ``+test=`` argument, a
layout finding is covered by the record of a run in ``runs/``, and
``make model`` runs the model check of the bank's list protocol.

A row is marked "passes" when its bench run or model check passes on the
RTL as committed (all twelve bench runs, the 8-bank bench and ``make model``
pass). A layout row is marked "passes" with the run that showed it. Rows R33
onward were judged on the patched RTL of release 1.2, whose tests are part of
``make bench`` and ``make bench8`` from release 1.3 on. A row whose fix is a change of text alone is marked done.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 12 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - With ``ro_ready`` held low, accepts fill the request pool and the next
       reject is dropped. Its tag stays in use, and within 64 triggers the
       rotation stops on it and refuses every trigger until reset.
     - high
     - A reject sets the tag's bit in a 64-bit reject map and needs no pool
       entry. An accept or region-of-interest request that finds the pool
       full, and a type-3 request, become rejects and are counted.
     - test=backpressure
     - passes
   * - R2
     - Column 5 sends eight hits at one a cycle. The bank counted the tag as
       closed at cycle 7 but wrote its head and count at about cycle 16, so a
       waiting reject read the field of the tag's previous use and put free
       cells on the free list a second time.
     - high
     - The tag store advances a lane's closed-tag pointer in the cycle after
       it has written the lane's field, and walks take closure from that
       pointer.
     - make model, test=full
     - passes
   * - R3
     - With all 64 tags in use, trigger 64 is refused and trigger 65 gets
       tag 0, while the command decoder maps trigger 64 to tag 0. Every later
       decision then names the next trigger's event.
     - high
     - ``trg_refused`` pulses in place of the broadcast, four cycles after the
       refused trigger, and the decoder's count waits with the rotation. It
       takes the trigger interface's 2.5 ns as its budget.
     - test=refuse
     - passes
   * - R4
     - An idle column keeps its 8 credits through BIST, and 8 more granted
       after it overflow the 8-word input buffer at about the seventeenth word
       of a burst. BIST after a disable in mid-traffic also freed every cell
       while 20 tags were still in use.
     - high
     - BIST starts only while STATUS.IDLE is high, and a start at any other
       time gets ``apb_pslverr``. Credits are granted only after a reset, and
       ``rst_n`` also resets the matrix's column senders.
     - test=bist, test=credits
     - passes
   * - R5
     - After 64 triggers a 6-bit issue pointer wraps to the value of a bank
       pointer that has closed nothing, so 64 open tags look like none. The
       block then starts a request on stale data or deadlocks.
     - medium
     - The issue counter and the closed-tag pointers are 7 bits wide.
     - test=refuse, make model
     - passes
   * - R6
     - Column 2's empty word for tag 5 is lost. Tag 6's hits are then stored
       as tag 5, and every later event of that bank is off by one.
     - medium
     - Each word's tag is checked against the lane's open tag. A word for a
       later outstanding tag closes the skipped tags as empty, and a word for
       a closed or unknown tag is dropped. Both are counted.
     - test=protocol
     - passes
   * - R7
     - Column 5 carries two 200-hit events in a row with triggers 160 cycles
       apart. Bank 5 falls 480 cycles behind, and because frees waited for all
       16 banks, every other bank would need 320 cells and drops hits.
     - medium
     - Each bank starts its part of a request as soon as it has closed the
       tag.
     - test=full
     - passes
   * - R8
     - In the 8-bank build the hits of one tag from two buses interleave in one
       chain, and the 32-bit cell cannot say which bus each came from, so the
       walks read and free the wrong cells.
     - medium
     - Each bus gets its own half of the macro (128 cells), its own free list
       and its own tag-store field, and port A serves the two buses in turn.
     - bench at ``NUM_BANKS`` = 8
     - passes
   * - R9
     - Port B was counted as half used, but a readout walk held its slot for
       the whole frame. Under the sustained workload readouts held about 0.8
       of a slot while rejects needed 0.9.
     - medium
     - Port B serves three walks a lane (one readout, two frees), each at
       most one read every two cycles, and a readout walk that waits for
       output-buffer space issues no read.
     - test=workload
     - passes
   * - R10
     - Two banks of about 4,450 placed cells in one 220 x 970 um channel come
       to about 75% local density, against 45% for the block.
     - medium
     - Each bank's placement region also takes the strip beside its own macro,
       and the output buffers are placed in the south band. The first
       synthesis's area by unit sets the sizes.
     - first placement
     - passes (placed at 70%, routed with no router marker, ``runs/first_route.rst``)
   * - R11
     - At the slow corner the SRAM hold is about 1.06 ns on data and mask and
       0.96 ns on address at a 0.15 ns clock slew, so most macro input nets
       need a delay cell even with an early macro clock.
     - low
     - The macro clock offset is chosen from both the read path and the input
       hold, and the channels keep room for about 1,400 delay cells.
     - first clock tree
     - passes (hold met at every corner after repair at the tree and at global route, whole sign-off run)
   * - R12
     - The strip beside the tag store is 185 um wide, not 267 um, and the
       quad's 440 or so vertical signals take 57% of its Metal2 and Metal4
       tracks before the supply vias.
     - low
     - That strip is kept free of cells.
     - first global route
     - passes (no gcell edge short of tracks, no router marker, ``runs/first_route.rst``)
   * - R13
     - The trailer's truncation bit had no source, because head and count
       fill the tag-store field.
     - low
     - An event's count on one bus stops at 255 and further hits are dropped
       and counted. The bit now comes from the lost map of R15.
     - test=full
     - passes
   * - R14
     - A core reset alone restarted the rotation at tag 0 while the command
       decoder's count ran on, and a trigger sent in the first cycles after
       the reset was neither broadcast nor refused, so the decoder's count
       fell out of step.
     - high
     - An integration rule. The decoder's count is reset by ``rst_n``, and it
       sends no trigger while ``rst_n`` is low or at the first two ``clk``
       edges after ``rst_n`` rises. ``trg_refused`` is kept.
     - test=reset
     - passes
   * - R15
     - An event that lost hits to a full bank was read out as complete, and a
       complete event of exactly 255 hits on one bus was marked truncated.
     - medium
     - A 64-bit lost map in the trigger unit is set when a lane drops a hit of
       a tag (no free cell, or its count at 255) or closes the tag by a skip,
       and cleared when the tag is issued. It drives the trailer's truncation
       bit.
     - test=full
     - passes
   * - R16
     - A reset of one domain could change the address, direction, write data,
       read data or error flag of the APB crossing while the other domain
       still sampled them.
     - high
     - These crossing registers have no reset and change only while the
       handshake is idle on both sides. The APB side keeps its own
       synchronized view of the core reset.
     - test=reset, in each cycle of an APB transfer
     - passes
   * - R17
     - With eight banks the readout did not say which column bus a hit came
       from.
     - medium
     - The hit word carries the 4-bit bus number (bits 27 to 24) in both
       builds.
     - bench at ``NUM_BANKS`` = 8
     - passes
   * - R18
     - In the routed netlist scan chain 15 ended on an output-buffer entry
       whose reset pin is tied high, so ``scan_out[15]`` stayed unknown from
       reset through the whole four-state run.
     - low
     - The scan stitch ends every chain on a flop of the chain's last clock
       that ``rst_n`` or ``presetn`` clears, traced through the netlist, and
       never on a synchronizer's first stage.
     - ``make xcheck-final``, ``make xcheck-final-bad``
     - passes (``runs/scan_chain_end.rst``)
   * - R19
     - Sign-off's power averaged the whole workload run, with its bring-up,
       initialization and the drain after the last trigger, so the IR drop
       and electromigration figures that rested on it were below peak power
       by an amount that was not measured.
     - low
     - The workload run prints the edges of its sustained part (every bus at
       one hit per two cycles, one trigger in ten accepted) as FIGURE lines,
       and the configuration's power window takes them.
     - test=workload, whole run 5 (power, ir), ``make em``
     - passes (whole run 5)
   * - R20
     - The Metal1 rails within about 100 um of the supply taps carried current
       between the taps' TopMetal1 straps and the straps beside them, up to
       1.174 of the LEF limit for their width against the 0.42 that the
       specification allows for the supply.
     - low
     - A 24 um TopMetal2 bus for each net along the south edge takes each
       tap's current sideways before it turns north, and the EM check judges
       every rail segment.
     - ``runs/rail_em.rst``, ``make em``, ``make em-cases``
     - passes (whole run 5)
   * - R21
     - The LEF standard gives a cut layer's DC current density per square
       micron of cut, and read that way the Via4 array under the westernmost
       VSS tap carries 1.06 of the limit at peak power, where the per-cut
       reading gives 0.04.
     - low
     - None. The kit's process specification gives the same figures in mA per
       via, so the EM check judges per cut and prints the worst via under the
       other reading beside it.
     - ``make em``, *Umbrine-RDO floorplan*, power grid
     - as stated
   * - R22
     - Routing slowed the registers' clock up to 0.28 ns more than the SRAMs',
       so the SRAM lead chosen on placement estimates put the skew over all
       sinks at 0.744 ns against 0.6.
     - low
     - The ECO stage delays each early SRAM clock on the extracted wires to
       within 0.47 ns of the latest register, which the read paths had slack
       for.
     - ``runs/clock_skew.rst``, ``make clock-final``
     - passes (whole run 5)
   * - R23
     - The tap trees are said to balance gate pins against registers to
       0.15 ns, which would leave gated registers up to 0.57 ns after the
       ungated ones.
     - high
     - None needed in the design. The tree builder balances at the
       registers: it counts the time behind each gate, and the report
       measures the registers alone. The clocking section says so.
     - ``make clock``, ``make clock-final``
     - open: the registers alone spread 0.354 ns (whole run 9, ``runs/release_1_1.rst``)
   * - R24
     - The section says the depth follows the gated branches, but 1,700 loads
       in clusters of eight give 213 clusters, and a tree that splits in two
       needs 7.7 levels for them, which follows the count.
     - medium
     - The section now gives the cause as the builder's two-way split.
       Zones of up to eight buffers above smaller trees were tried twice and
       gave no shorter path (``runs/clock_tree.rst``), so the levels stay.
     - ``runs/clock_tree.rst``
     - as stated
   * - R25
     - A lead of 0.45 ns and a register spread of 0.25 ns make 0.70 ns of
       skew, and the clamp named no reference register.
     - medium
     - The lead counts from the mean of the registers that capture the
       SRAM's read data, and the clamp at the latest register less 0.4 ns
       binds for every SRAM, so the skew over all sinks stays within 0.50 ns
       at the tree. A buffer joins only a tree net with seven loads or fewer.
     - ``make clock``
     - passes (whole run 9: 0.459 ns over all sinks)
   * - R26
     - The trunks were read as one buffer driving five unbuffered trunks,
       balanced at one corner with buffers down to ``sg13g2_buf_1`` in front
       of a ``sg13g2_buf_16`` tap.
     - medium
     - Each trunk has its own ``sg13g2_buf_16`` at the port. The balance
       buffers are at least ``sg13g2_buf_2``, and both corners are reported
       by ``make clock-final``.
     - ``make clock-final``
     - passes (whole run 9: 0.351 ns at the fast corner)
   * - R27
     - Clock corrections after the last hold repair could shift a region
       and use up the hold margin between regions.
     - medium
     - The taps are balanced again on the global routes, before detailed
       routing, and the routed-wire step no longer moves taps. Its repair of
       setup and hold runs after its SRAM clock step.
     - whole run
     - passes (whole run 9: hold +0.059 ns)
   * - R28
     - The port budgets count from the mean arrival, and a port register
       0.1 ns off the mean loses part of its budget.
     - medium
     - None. Sign-off times the ports from the mean arrival and holds the
       port registers within 2% of the period or 0.3 ns of it ("clocks").
     - sign-off ``clocks``
     - passes
   * - R29
     - Scan shift between regions pays OCV over most of the tree at the
       fast corner, and repair names no mode.
     - medium
     - None. The flow's constraints leave ``scan_en`` free, so repair sees
       the shift paths, and sign-off judges hold in the shift mode at the
       fast corner.
     - sign-off ``slack``, ``make scan-shift``
     - passes
   * - R30
     - The control column's figures were unclear: its loads, depth and
       trunk delay.
     - low
     - The section gives them (929 ungated registers and 30 gates, six
       levels against eight to ten in a quad, and its trunk buffers).
     - *Umbrine-RDO floorplan*, Clocking
     - as stated
   * - R31
     - Moving a gate lengthens its enable wire (a median 124 um, up to
       579 um), and no legalization or enable repair was stated.
     - low
     - The gates are legalized with the tree, and repair after the tree
       times the gates' enables. One enable path missed by 0.044 ns on a
       run with the old wire estimates and passed once repair saw the
       fitted ones.
     - whole run
     - passes (whole run 9: setup +0.116 ns)
   * - R32
     - The pclk tree, the trunk's layers and the rule on the nets from the
       port to the taps were not given.
     - low
     - The section now states them.
     - *Umbrine-RDO floorplan*, Clocking
     - as stated
   * - R33
     - Bus 5 stops after storing 3 hits of tag 17 while the readout of tag 17
       waits for it. Once bit 5 is set the frame shows header bit 5, those 3
       hits and no truncation mark. Frames of tags that the disable closed
       look the same if the bit is cleared before their readout starts.
     - medium
     - None in the RTL. The interface states that a header bit means read
       out, not complete, and gives both cases. The run control treats frames
       of tags issued before the disable as incomplete for that bus, and
       clears a bit only while STATUS.IDLE is high.
     - test=silent, test=disable_traffic
     - passes
   * - R34
     - The forced close joins the close protocol with no model check, and a
       forced close loaded while a take of the lane is in its link read had
       no stated count or head.
     - medium
     - The forced close waits for the link read and is loaded in the record
       write cycle, when the count and head already hold the hit, one cycle
       after the end-of-event close of the same take. The bank chapter says
       so, and ``bank_disable.m`` checks a lane whose disable can change at
       any edge.
     - ``make model``, test=disable_lag
     - passes
   * - R35
     - A bit cleared while triggers come faster than one every two cycles
       rejoins at a tag that depends on the lane's backlog of forced closes,
       which the ports do not show, so the bus's first events after the clear
       cannot be predicted.
     - medium
     - After the clear the lane first closes every tag issued before it saw
       the clear (row R60), so the bus rejoins at the next tag and the
       backlog no longer shows in the frames. The integration rule stays: a
       bit is cleared only while STATUS.IDLE is high, because of a sender
       that lags a whole rotation.
     - test=disable_traffic
     - passes
   * - R36
     - A ``presetn`` just after the request of a COL_DISABLE write was raised
       seemed able to load 0x0000 or a mix of bits, which would put the
       silent bus back or take healthy buses out.
     - medium
     - None needed in the RTL. The request's address, direction and write
       data registers have no reset and hold while the request is up (R16),
       so a write that the core synchronized loads its whole value and one
       that it did not is lost. The ``presetn`` row and the APB section say
       so.
     - test=disable_reset
     - passes
   * - R37
     - Bus 3 loses the end-of-event word of the newest tag as the stall on
       bus 5 completes. COL_OPEN then reads bits 3 and 5, and the procedure
       gave no way to choose between them.
     - medium
     - The procedure disables every bus whose bit stays set, after a second
       read with CTRL.ENABLE low if more than one does. A bus that lost its
       newest end-of-event word is disabled too or waits for its sender.
       That COL_OPEN shows no tag is stated as a limitation.
     - test=silent_two
     - passes: COL_OPEN reads buses 3 and 5 in the stall and after a wait
       with CTRL.ENABLE low, and disabling both lets the block go on; a
       third bus stuck later is named alone and its disable lets the block
       go on
   * - R38
     - A disabled bus whose sender keeps sending never has an empty buffer
       with 8 credits home, so STATUS.IDLE stays low and every BIST_START
       fails.
     - low
     - None. A disabled bus still returns credits, as intended, and the
       interface and integration notes say that BIST waits until the sender
       stops.
     - test=disable_bist
     - passes
   * - R39
     - Nothing in the block shows that the sender of a disabled bus works
       again. ``CNT_WORD_DROP`` is shared by all buses, and COL_OPEN shows
       only the closes still owed.
     - low
     - None. It is stated as a limitation, and the run control learns it from
       the matrix's own status.
     - *Umbrine-RDO integration notes*, Column bus out of service
     - limitation, stated
   * - R40
     - After ``rst_n``, setting CTRL.ENABLE before COL_DISABLE is written
       again leaves tags open on the silent bus and gives the frames of R33. A
       write during initialization had no stated outcome, and "the bank
       runs" was not defined.
     - medium
     - After ``rst_n`` the run control writes COL_DISABLE before
       CTRL.ENABLE. A write during initialization or BIST takes effect at
       once and acts from the first cycle in which the bank runs, which the
       interface and the bank chapter define.
     - test=disable_reset
     - passes
   * - R41
     - A word for the open tag + 4 has closed two tags as skips when its bit
       is set. Whether it counts in ``CNT_WORD_SKIP``, ``CNT_WORD_DROP`` or
       both was not stated.
     - low
     - The word counts in ``CNT_WORD_SKIP`` at its first skip close and,
       once the disable drops it, in ``CNT_WORD_DROP`` as well. A word at the
       head when the bit arrives is handled under the old or the new setting.
     - test=disable_traffic
     - passes
   * - R42
     - The text said that every word of a disabled bus enters its buffer, but
       a word without a credit, such as a ninth word sent during BIST, is
       dropped at the column port and never counted in ``CNT_WORD_DROP``.
     - low
     - Text corrected. A word that comes with a credit enters the buffer, and
       one without is counted in ``CNT_WORD_NO_CREDIT``, disabled or not.
     - test=disable_bist
     - passes
   * - R43
     - COL_OPEN's two-cycle lag counted from the close register, so the delay
       from a closing word at the pins depends on the buffer, the close
       register and port A, and a port-level bench could not check it.
     - low
     - The interface gives COL_OPEN for quiet states. When every word that
       has arrived on bus k has had its credit returned and no trigger has
       come for 16 cycles, bit k of a bus in service is 1 exactly when bus k
       has not closed some broadcast tag, and the bench reads it only then.
     - test=silent
     - passes
   * - R44
     - The release 1.2 runs had no names, the 8-bank bench seemed to repeat
       an 8,000-hit workload that its build cannot reach, one bus disabled
       had no 8-bank target, and no bars were given for coverage and mutants
       on the patched copy.
     - low
     - The 8-bank bench keeps its build's half-rate expectation, and 8,000
       and 7,500 hold for the 16-bank build. One bus disabled in the 8-bank
       build has no target. Coverage and mutants have the limits of release
       1.1. The names come with the testbench.
     - test=disable_sustained, ``make bench8``
     - passes
   * - R45
     - ``col_disable`` was said to cross up to 4 mm in one cycle, against the
       rule that no path is longer than about half the die.
     - low
     - Text corrected. The far bank is about 3.5 to 3.9 mm from the control
       column on the 4,029 x 1,357 um die. Like ``issue_ptr`` these are
       register-to-register wires with repeaters, and the half-die rule is
       about logic between registers.
     - ``runs/release_1_2.rst`` (about 2.1 ns of setup slack on these
       paths at the slow corner)
     - passes
   * - R46
     - The scan budget still gave the plan's 12,600 flip-flops and 19.7 us,
       and did not say where the 15 new ``pclk`` flip-flops go.
     - low
     - The budgets give the chains of the routed block (23,472 flip-flops,
       16 chains of 1,467, 36.7 us a load). The write data flip-flops join
       chain 0 among its ``pclk`` flip-flops, ahead of its lockup latch.
     - ``make scan-shift`` (16 chains of 1,467)
     - passes
   * - R47
     - Mutant 16's verdict relies on a free at most every other cycle, which
       the drain section gave as one a cycle, and mutant 30's text read as a
       change of order within bus 12 in a run counted among the twelve.
     - low
     - Wording corrected. The drain dispatches a free at most every other
       cycle, and a further run of ``refuse`` with seed 22 moved bus 12's
       words among those of other buses. Verdicts and figures stand.
     - *Umbrine-RDO specification*, Verification
     - done
   * - R48
     - "Disabled" meant both CTRL.ENABLE low and a bus in COL_DISABLE, "the
       bank runs" was not defined, and the request outcomes lacked "when the
       readout starts".
     - low
     - A bus in COL_DISABLE is disabled or out of service, CTRL.ENABLE is
       named where it is meant, the bank's running cycles are defined, and
       the request outcomes say when the readout starts.
     - *Umbrine-RDO interface*
     - done
   * - R49
     - BIST bus copies: if ``bist_en`` fell at the edge at which the bus goes
       idle, the copies would keep the last BIST operation and the macro
       would stay in BIST mode.
     - high
     - No change. The BIST engine drops ``bist_en`` two cycles after its last
       access, so the copies take the idle bus first. The section now says
       so.
     - ``bist`` runs, ``make port-compare``
     - passes
   * - R50
     - Last read of a BIST run: if the comparator's gate closed before the
       read data arrived, a fault at the last address read would pass.
     - high
     - No change. The comparator is two stages deep and its enable
       ``bist_en_q || bist_en_d`` stays high two cycles after the last read.
     - ``bist`` runs with faults (``bist_fault_mask``), ``make port-compare``
     - passes
   * - R51
     - Broadcast tags: read as "the stage's own valid", a trigger after four
       idle cycles would broadcast the previous tag.
     - high
     - No change. The tags load while any of the four stage valids is high,
       and ``issue_ptr`` steps only after an accepted trigger. The section
       gives the expression.
     - ``tag_id`` in every run of ``make port-compare``
     - passes
   * - R52
     - The free list ends behind one gate gave wrong records in the sign-off
       simulator's workload and full runs, though every bench run matched
       release 1.3 in the project's simulator. Until the cause is known, a
       simulator-dependent result stands against the other gates too.
     - medium
     - Both stay ungated. ``free_tail`` gated alone fails the sign-off
       simulator's workload, ``free_head`` gated alone fails 15 of the 20
       runs of the 8-bank bench, and ``free_tail`` behind a gate held open
       passes. A monitor in the sign-off simulator found the gated
       ``free_tail`` loaded in exactly the cycles and with the values that
       its rule gives, so the difference lies in when its readers (the
       splice address and the macro model behind its clock mux) see it.
       Every other gate passes the sign-off simulator's bench (16 items),
       the 8-bank bench (20 runs) and the port comparison. The cause is not
       found.
     - sign-off ``bench``, ``make bench8``, ``make port-compare``
     - open
   * - R53
     - Copies compared with their source (``issue_q``, ``closed_q``,
       ``lost_in``) and ``lost_tag`` could stay unknown after reset.
     - medium
     - No change. Each has an asynchronous reset to the value that its
       source resets to.
     - ``make xcheck``, ``make xcheck-final``
     - passes on the RTL
   * - R54
     - No enable names a change of ``col_disable``, so a bus disabled or
       enabled again with a close pending, a walk running or a field request
       outstanding could miss a load.
     - medium
     - No change. The disable acts through the lane's close decision
       (``force_close`` is part of ``close_now``) and its word drops, which
       the enables contain.
     - ``disable_*``, ``silent`` and ``silent_two`` runs in
       ``make port-compare``
     - passes
   * - R55
     - A mutant that forces an enable high changes no port and survives.
     - low
     - None. Sign-off's mutants are drawn from the RTL. A forced enable is
       invisible by design, since every enable is a superset of its loads.
     - sign-off ``mutants``
     - see run record
   * - R56
     - ``fresh`` might be a pulse that ends before ``cur`` takes the link
       when a readout stalls.
     - low
     - No change. ``cur`` loads in the cycle of ``fresh`` itself, as in
       release 1.3, and a stall acts on ``read_want`` only.
     - ``backpressure``, ``roi`` in ``make port-compare``
     - passes
   * - R57
     - Counter sums: a pipelined event could reach a stage whose gate is
       closed.
     - low
     - No change. Each sum's enable is its own events or its own non-zero
       value.
     - ``apb``, ``credits`` in ``make port-compare``
     - passes
   * - R58
     - Enables near the ports were not named, the reset term of the register
       file's gates comes from ``rst_n`` while ``test_mode`` bypasses the
       synchronizer, and the reason for leaving the north port registers was
       given as their data's arrival.
     - low
     - The section names every enable, the reset term and the real reason
       (an enable from ``col_valid``). ``use_credit`` comes from the port
       register ``port_valid``.
     - sign-off ``slack`` in every mode
     - done
   * - R59
     - Two rows of the table were too vague to check.
     - low
     - Every row now gives its enable as a signal expression.
     - *Umbrine-RDO specification*, Clock gating
     - done
   * - R60
     - Bus 10 disabled, 57 triggers at one a cycle with its sender sending
       every word it owes, the bit cleared just after its last word, every
       tag rejected and no further trigger: the lane's forced closes lagged,
       and after the clear it waited for words of tags whose words it had
       dropped. 39 tags stayed in use, COL_OPEN kept bit 10 and STATUS.IDLE
       never came, in both builds. A bit set and cleared within a few cycles
       while the sender sends acts the same way.
     - high
     - The lane keeps the last issue pointer it saw disabled
       (``flush_end``) and, after the clear, force-closes up to it before it
       decides a word (*Umbrine-RDO bank*, A disabled lane).
     - ``make bench-clear`` (test ``disable_clear``, both builds, and
       ``make bench-clear-bad`` on release 1.4's RTL), ``make model``
     - passes

Cases that were worked and found sound include the four-cycle broadcast
pipeline, the north-edge pin count (512 inputs and 23 outputs), 8 credits for
the column credit loop, the link chase with a masked record write at one hit
per two cycles, the tag store at about five accesses per trigger, the readout
at 0.8 of a word a cycle, the port budgets, a clock tree path of about 2.5 ns
against 3.0 ns, and chains of about 790 flops. *Umbrine-RDO budgets* derives
these figures.

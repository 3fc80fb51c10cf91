Release 1.5
===========

Release 1.5 mends a hang of the column bus disable. With bus 10 disabled
through 57 triggers at one a cycle and its sender sending every word it owed,
a clear of the bit just after the sender's last word, followed by a reject of
every tag and no further trigger, left 38 tags in use for good on release
1.4's RTL (STATUS 0x0000_2601, COL_OPEN 0x0000_0400), so STATUS.IDLE never
came and neither a BIST start nor a drain could go on. This record holds the
cause, the change and its checks, every layout attempt and the sign-off runs.

Cause and change
----------------

A disabled lane closes its tags by force one at a time, each after the tag
store has taken the previous close, so in a burst of triggers its open
pointer falls behind the issue pointer. At the clear the lane went back to
deciding words against ``open_ptr``, a tag whose words it had already dropped
under the disable. No word of it comes again, so the lane waited, and only a
word of a later tag could close the backlog as skips. A bit set and cleared
within a few cycles while the sender sends acts the same way.

The lane now keeps, while disabled, the registered issue pointer in
``flush_end`` and sets ``flush``. After the clear it goes on closing by force
up to ``flush_end`` and decides no word meanwhile, then takes words again;
words of the closed tags are dropped as words for a closed tag
(*Umbrine-RDO bank*, section A disabled lane). Each of the 16 lanes gains 8
flip-flops and one clock gate. Synthesis gives 69,988 cells with 23,472
registers (69,517 and 23,344 for release 1.4).

Checks of the change
--------------------

The testbench is locked, so the new test ``disable_clear`` is a patch that
``make bench-clear`` applies to a copy of ``tb/`` and runs in the project's
simulator in both builds. ``make bench-clear-bad`` runs it on release 1.4's
RTL.

========================================  ===================================================
Run                                       Result
========================================  ===================================================
``make bench-clear`` (seed 29)            16 and 8 banks pass: phase 1 no tag in use 443
                                          cycles after the first reject, ``CNT_WORD_DROP``
                                          57, the next accept carries bus 10's hit; phase 2
                                          (bit set and cleared in a burst of 48) passes
``make bench-clear-bad`` (``afbb68a``)    16 and 8 banks fail: 38 tags still in use 3,040
                                          cycles after the first reject, STATUS 00002601,
                                          COL_OPEN 00000400; phase 2 leaves 25
patched bench in Verilator                16 banks pass; ``tests/bench8/run.sh`` with the
                                          patched bench 21 of 21, ``disable_clear`` among
                                          them
``make model``                            no error in any model, 6 min 41 s at four threads
``make model-bad``                        all five broken lanes fail on their own property,
                                          the lane without the flush on the new liveness
                                          property (a one-cycle disable while the close
                                          register is busy drops the newest tag's word)
sign-off ``design,bench``                 16 of 16 bench items, 8,000 and 7,500 hits a kcycle
``make port-compare``                     12 of 12 runs the same at every output port as
                                          release 1.3's RTL
========================================  ===================================================

Seeds 1 to 12 of ``disable_clear`` passed on the changed RTL and failed on
release 1.4's in both builds (38 tags, 39 for seed 10). No run of the locked
bench changes at the ports, since none of them clears a bit while the lane
has a backlog. The patched bench's Verilator runs and the seed sweep were run
once and are not part of CI.

Layout attempts
---------------

Every attempt is ``make final`` from the RTL above with release 1.4's flow
and the changes listed, judged by sign-off's placement, slack and clock
checks where they were run.

==========  ===========================================  =======  =======  =======  =====================================
Attempt     Change                                       cells    setup    hold     Outcome
==========  ===========================================  =======  =======  =======  =====================================
15a         release 1.4's flow                           none     none     none     the tree stage stopped: the scan
                                                                                    reorder linked 88 of chain 8's 1,467
                                                                                    flops
15b         reorder follows up to 16 repeaters           96,771   +0.004   +0.070   379 endpoints under 0.10 ns, all SRAM
                                                                                    read captures; cells over 96,000
15c         scan_en bound to the pclk flip-flops, ECO    96,505   not run  -0.011   two column inputs of ``g_col[14]``
            delays early SRAM read captures (buf_1)                                 miss hold on a late leaf
15d         capture buffers sized to the margin          96,474   not run  not run  column hold as in 15c
15e         ECO releases column inputs under 0.05 ns     97,147   not run  not run  228 chains released, 673 cells more
15f         ... only those that miss hold                96,639   +0.126   +0.088   timing passes, cells over 96,000
15g         scan_en tree of fanout eight at placement    94,673   see      see      the release layout
                                                                  below    below
==========  ===========================================  =======  =======  =======  =====================================

15a. The flow's scan reorder after the tree walks each chain from its scan
input through buffers and inverters, up to six deep. Placement repair had
buffered the output of ``u_framer.tag[2]`` so that the next flop's scan input
sat seven repeaters down::

    Error: cts.tcl, 90 scan chain 8 links 88 flops, and .../scan_chains.txt lists 1467

The walk now follows up to 16 repeaters.

15b. Sign-off read +0.004 ns of setup, and every endpoint under 0.25 ns was a
register that captures an SRAM read: the ECO holds each SRAM clock within
0.47 ns of the latest register (31 pad buffers on 19 SRAMs against 12 on 12 in
release 1.4), and these registers sat early in their trees::

    g_quad[1].u_tag_store.u_store.u_macro/A_CLK   2.2801 (with eco_clock_pad_buffer_9)
    g_quad[1].u_tag_store.captured[48]/CLK        1.9541 (one period later: 8.2037)
    slack                                         0.0037

The cell count was 2,008 over release 1.4's, most of it in repair. Beside
release 1.4 rebuilt from ``afbb68a`` (DEF equal to whole run 14's, 94,763
cells), the repair after the tree had stopped on a path that no sign-off mode
times: scan_en into the ``pclk`` flip-flops' scan enables, held to the 6.25 ns
crossing bound in the flow's constraints (-0.16 ns), so its buffering pass was
undone (release 1.4 removed 3,597 buffers and inserted 2,481 there, this run
none). The SRAM pads then cost about 1,000 more hold cells in the ECO.

15c to 15f. scan_en gets the tester period at the ``pclk`` flip-flops, as its
multicycle path gives it at the ``clk`` ones, and the repair after the tree
then ended at +0.094 ns. The ECO puts a buffer in front of each leaf group of
SRAM read capture registers that misses the setup margin on routed wires
(42 groups; a buf_1 overshot by 0.2 ns, so the strongest buffer that reaches
the margin is taken). Sign-off then found two column inputs of
``g_col[14]`` short of hold by 0.011 ns, on a pin register whose leaf arrives
0.21 ns after the reference register. Their chains are held from the tree on,
so the ECO could not mend them, and the ECO now releases the chains whose
register misses hold (54). Releasing those within the 0.05 ns margin too
(15e) cost 673 cells. 15f passes sign-off's slack check (setup +0.126 ns,
hold +0.088 ns, skew 0.454 ns) with 96,639 cells.

15g. In 15f the scan_en net, which reaches 24,505 scan enables, was a string
of slew buffers from the repair of the design: 4,586 buffers, 30 levels deep,
mostly buf_1, where a tree of fanout eight needs about 3,500. The placement
stage now builds that tree after the scan stitch (``flow/scan_en_tree.tcl``:
3,501 buffers in 4 levels), and the repair of the design inserted 7,539
buffers in place of 11,337. The whole layout came out lighter: 94,673 cells,
the ECO's timer at +0.22 ns setup and +0.05 ns hold, no capture buffer and no
column input released, latest register 2.469 ns against 2.596.

==================  =======  =======  ======
class               15f      15g      1.4
==================  =======  =======  ======
clock tree buffers    4,949    5,007   5,035
clock gates           1,032    1,032   1,016
repair buffers       16,640   14,459  14,419
hold delay cells      2,190    1,637   1,814
tie cells             2,699    2,699   2,702
antenna diodes           15       16      11
logic                69,114   69,823  69,766
placed cells         96,639   94,673  94,763
==================  =======  =======  ======

``make cell-classes`` on each final DEF; release 1.4 is the rebuild of
``afbb68a``.

Whole run 15
------------

``make signoff`` with ``--record`` on a clean checkout of ``d6476a4`` rebuilt
the block in 9 minutes (its DEF equal byte for byte to 15g's, MD5
``e5dc4c176501``) and ended::

    SIGNOFF PASS rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  clock_tree_placed
    PASS  clock_tree
    PASS  electromigration
    PASS  power_report
    PASS  scan_shift
    PASS  xcheck
    PASS  xcheck_final
    PASS  equivalence
    PASS  bist_final
    PASS  bench_clear
    sign-off and own checks: nothing failed that tb/pending doesn't list

=====================================  ===========  ===========
Figure                                 1.5          1.4
=====================================  ===========  ===========
setup slack, worst mode and corner     +0.245 ns    +0.157 ns
hold slack, fast corner                +0.078 ns    +0.091 ns
skew over all sinks, slow              0.464 ns     0.467 ns
insertion delay, slow                  2.471 ns     2.692 ns
registers alone, slow                  0.307 ns     0.431 ns
placed cells                           94,673       94,763
power at peak                          187.7 mW     188.6 mW
clock network power                    36.0 mW      36.7 mW
static drop, worst rail                0.778%       0.794%
worst supply segment                   0.311        0.281
coverage, lines and branches           99.8, 98.8   99.8, 99.0
mutants, all and control               28/30, 19/20 28/30, 19/20
=====================================  ===========  ===========

The branch that coverage misses in the lane is the flush's hold (``else if
(!flushing)`` with ``flushing`` high), which only ``disable_clear`` reaches;
sign-off runs the locked bench. The mutant survivors are 13, 21 and 93, as in
release 1.4. ``runs/causes_1_5.rst`` holds the cause tables of whole run 15
beside release 1.4's: the repair's slew buffers fell from 6,477 to 3,239, with
2,410 of the scan_en tree's buffers left after repair, and the hold cells from
4,909 to 4,182, 1,419 of them on SRAM data inputs against 1,707. The ECO
found no SRAM read capture register under the margin and no column input
short of hold on this layout, so neither of its new steps changed it. The
pin tables regenerated from this DEF differ from release 1.4's only in the
DEF checksum line (SHA-256 ``86af43f14a32``).

Release run
-----------

``signoff run signoff/rdo.toml --release`` with its own ``--out``, on the
checkout of whole run 15 brought to ``20f8faa`` (the record above) ended::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Over 10,000 cells a release leaves the kit's extra DRC rules out, as its drc
item notes.

Views, pins and outline
-----------------------

On the same checkout, ``make views-check`` (which builds the views first) and
``make abstract-pins`` ended::

    VIEWS COMPARE PASS: 24 figures within 0.01 ns, 741 pin shapes equal
    SDC READ PASS: build/rdo/views/sdc/rdo_top_func.sdc
    PIN COMPARE PASS: outline, every pin's direction, use, layers and shapes equal

and ``make pin-orders`` on whole run 15's DEF ended ``PIN ORDERS PASS``. Each
corner's timing view is written in a session of its own.

CI
--

``.ci/run`` with an empty HOME on a clean clone of ``8b655f0`` passed 17 of 17
steps in 22 minutes, ``bench_clear`` among them.

Not run
-------

The kit's extra DRC rules were not run on release 1.5's layout: the maximal
deck needs about six hours of one core alone, more than the session left after
the layout and the whole run. The Verilator runs of the patched bench and the
seed sweep of ``disable_clear`` were run once and are not in CI.

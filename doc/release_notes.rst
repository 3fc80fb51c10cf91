Umbrine-RDO release notes
=========================

Each release is a commit, and each was signed off by a whole sign-off run
(``make signoff`` with ``--record``) on a clean checkout of that commit,
followed by the release run of the sign-off command on the same checkout.
The records under ``runs/`` hold the reports of these runs.

Release 1.5
-----------

Release 1.5 mends a hang of the column bus disable. A disabled bus closes its
tags by force behind the triggers, and a bus whose bit was cleared while it
still had such a backlog waited for words that the disable had dropped, so
its tags stayed in use until a later tag's word closed them as skips. After a
clear the lane now closes every tag issued before it saw the clear and then
takes words again (*Umbrine-RDO interface*, section Column bus disable;
*Umbrine-RDO bank*, section A disabled lane). The new test ``disable_clear``,
a patch on the locked testbench that ``make bench-clear`` runs in both builds,
fails on release 1.4's RTL and passes on this one, and the lane model holds
the flush with a second liveness property. Every other bench run gives the
same words at every output port as before. Ports, pins, pin order, layers,
outline and supply taps are unchanged. The layout gives ``scan_en`` a buffer
tree at placement, which took about 2,000 cells out, and the routed ECO can
delay the clock of SRAM read capture registers and repair the hold of column
inputs. ``runs/release_1_5.rst`` gives the cause, the checks, the layout
attempts and the runs, and ``runs/causes_1_5.rst`` the cause tables.

Release 1.5 is commit ``d6476a4``, with 94,673 placed cells and 187.7 mW at
peak. Whole run 15 (``make signoff`` with ``--record`` on a clean checkout of
it) ends SIGNOFF PASS with ``tb/pending`` empty and every project check
passing. The README gives its figures beside release 1.4's.

Release 1.4
-----------

Release 1.4 takes its power out of the RTL. The register groups that release
1.3 clocked in every cycle are behind clock gates wherever they change in few
cycles (*Umbrine-RDO specification*, section Clock gating): 262 new gates, 3,578
of the 6,703 full-rate flip-flops. Every output port gives the same words in
the same cycles as release 1.3's RTL in every bench run, so function, ports,
pins, pin order, layers, outline and supply taps are unchanged, and chip
integration only swaps the views. The layout is release 1.3's flow with one
change: once the clock tree is built, the scan chains are walked again by
clock leaf, which removed the hold cells that the new gates' skew would have
put on the shift paths. ``runs/release_1_4.rst`` gives the causes, the change,
its review and checks, and the runs, ``runs/gating_1_4.rst`` the gating
tables and ``runs/causes_1_4.rst`` the cause tables.

Release 1.4 is commit ``afbb68a``, with 94,763 placed cells and 188.6 mW at
peak against release 1.3's 208.7 mW. Whole run 14 ended SIGNOFF PASS with
``tb/pending`` empty and every project check passing, and the release run on
the same checkout ended SIGNOFF PASS with 30 checks. Its lane has the hang
after a clear that release 1.5 mends, which the integration notes' rule of
clearing a bit only at STATUS.IDLE avoids.

Release 1.3
-----------

Release 1.3 has release 1.2's function in a new layout from the RTL. The
column bus disable is part of ``rtl/`` and ``tb/``, which equal release 1.2's
patched copies file for file, and the ECO's own files, configuration and make
targets left the main line with it. Ports, pins, pin order, layers, outline
and supply taps are release 1.0's, so chip integration only swaps the views.

The layout removes what the first closure and the ECO left behind. The flow
no longer places a diode beside every SRAM pin, since the SRAM abstracts give
the router's antenna check their gate and diffusion areas. Constant pins
share tie cells in groups of up to eight. The clock tree aims at a slew of
0.16 ns at the register clock pins instead of the libraries' 92.5 ps, and hold
is padded to 0.05 ns before routing, as the ECO on extracted wires holds it.
``runs/release_1_3.rst`` gives the causes, each change, every trial and the
sign-off runs, and ``runs/causes_1_3.rst`` the cause tables of the first and
the final layout.

Release 1.3 is commit ``765779c``, with 95,690 placed cells and 208.7 mW at
peak (105,562 and 216.8 mW in release 1.2). Whole run 13 (``make signoff``
with ``--record`` on a clean checkout of it) ends SIGNOFF OPEN with only the
power goal open and every project check passing, and the release run on the
same checkout passes every check but that goal (``SIGNOFF FAIL rdo: 29
passed; failed: goals``). Every locked limit and release 1.1's bars hold, and
it has fewer cells and less power than release 1.2, so it is the release. The
power goal of 208 mW and the kit's extra DRC rules, whose last deck did not
finish, stay open. On empty build folders, ``make final`` at ``5457dce``
rebuilt release 1.1's DEF with the checksum that its pin tables name (SHA-256
``b7c0bfb5cb13``), and ``make eco-final`` at ``499f00d`` rebuilt release
1.2's ECO DEF equal byte for byte to whole run 12's (MD5 ``23fd0c0f0384``).

Release 1.3's figures against the block's targets, from whole run 13:

=================================================  ===========================================
Target                                             Release 1.3
=================================================  ===========================================
Sustained ingest                                   8,000, and 7,500 with one bus disabled
Testbench on RTL and netlists                      16 of 16 bench items, gate level 24 of 24
BIST on the final netlist                          passes
Coverage, lines and branches                       99.8% and 99.1%
Mutants caught                                     26 of 30, 20 of 20 in control
Setup, slow corner, 5% OCV                         +0.126 ns
Hold, fast corner                                  +0.084 ns
Clock skew over all sinks                          0.476 ns
Clock insertion delay                              2.510 ns
Clock skew of the registers alone                  0.361 ns (aim 0.25 ns, missed)
Static IR drop                                     0.842%, 1.052% at 1.25 times peak
Supply electromigration                            0.346 of the LEF's DC limit
Router, DRC, LVS, antennas                         clean; the kit's extra rules did not finish
Scan                                               16 chains of 1,459, shift passes
Placed standard cells                              95,690
Power at peak                                      208.7 mW (goal 208 mW, missed)
Clock network power at peak                        37.8 mW
=================================================  ===========================================

Release 1.2
-----------

Release 1.2 is commit ``499f00d``. It adds the column bus disable. COL_DISABLE
(0x014) takes a column bus out of service, so that a sender that stops inside
an event no longer stalls the whole readout, and COL_OPEN (0x018) shows which
buses still owe a close. ID's revision byte reads 8'h12. Ports, pins, pin
order, outline, supply taps, clocks, modes and timing budgets are those of
release 1.1. *Umbrine-RDO integration notes*, section Column bus out of
service, gives how the run control finds and disables a bus and what the
frames then carry.

The change is specified in *Umbrine-RDO interface*, section Column bus
disable, and reviewed in rows R33 to R48 of *Umbrine-RDO design review*. It
was built as a functional ECO on release 1.1's routed database. At that
commit, ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies of
``rtl/`` and ``tb/`` in ``build/eco``, and ``eco/graft.tcl`` grafts the
change onto the database that ``make final`` still builds for release 1.1.
``signoff/rdo_eco.toml`` includes the locked limits and
``signoff/rdo_shared.toml`` (the settings shared with ``rdo.toml``, which is
unchanged) and holds the ECO's [frozen] table and its goal. ``make eco-final``
on a checkout of ``499f00d`` builds the release.

Whole run 12 on a clean checkout of ``499f00d`` gave SIGNOFF PASS for ``rdo``
(29 checks) and ``rdo_eco`` (30 checks), with every project check passing on
both databases. It repeated whole run 11 of commit ``bedfd25`` with the same
figures and the same ECO DEF. Whole run 10 had failed the project's clock
check of the ECO at 0.835 ns of skew, and commit ``85d605f`` fixed it. The new
flip-flops now go on clock leaves whose arrival is near the trees' median.

On the checkout of whole run 12, the release run
(``signoff run signoff/rdo_eco.toml --release``) gave SIGNOFF PASS with 31
checks passed, the record check included (33 minutes). ``make eco-views``,
``make eco-views-check``, ``make eco-abstract-pins`` and
``make eco-pin-orders`` passed on that checkout. The views read back within
0.01 ns, the abstract's pins and outline equal release 1.0's, and the pin
tables written from the ECO's DEF equal the committed ones. The commits after
``499f00d`` change documents and records only.

CI (``.ci/run`` with an empty HOME) passed all 18 steps on a clean clone of
commit ``7a5bc60`` in 26 minutes, the patched copy's function checks and its
8-bank bench (20 runs) included. The ECO's layout stage and the checks on its
database ran only in ``make signoff``, because CI would take about 42 minutes
with them.

Its own targets, from whole run 12 unless a row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 30 16 46 8

   * - Target
     - Bar
     - Result
     -
   * - SIGNOFF PASS for ``rdo_eco``, ``rdo`` still passing
     - pass
     - both pass, with 30 and 29 checks
     - met
   * - Every project check on both databases
     - pass
     - all pass (whole run 10 failed ``eco_clock_tree`` at 0.835 ns)
     - met
   * - Setup, slow corner, every mode
     - +0.10 ns
     - +0.116 ns
     - met
   * - Hold, fast corner
     - +0.05 ns
     - +0.059 ns
     - met
   * - Skew over all sinks, insertion delay
     - 0.50 ns, 2.70 ns
     - 0.486 ns, 2.656 ns
     - met
   * - Worst supply segment
     - 0.38 of the LEF limit
     - 0.329
     - met
   * - Pins, layers, outline and taps as in release 1.0
     - equal
     - [frozen] ports, pins, pin order and outline unchanged, abstract pins
       and outline equal to 1.0's (``make eco-abstract-pins``), pin tables
       regenerate unchanged (``make eco-pin-orders``)
     - met
   * - [frozen] with the cells added, removed, resized and moved and the
       nets rerouted
     - pass, reported
     - passes with 3,325 added, 0 removed, 91 resized, 32 moved and 8,087
       nets rerouted, against 2,586 cells of the graft synthesized alone
       (the patched RTL synthesized whole has 155 cells and 79 flip-flops
       more than 1.1's)
     - met
   * - Sustained ingest, with no bus and with one bus disabled
     - 8,000 and 7,500
     - 8,000 and 7,500
     - met
   * - Stall on 1.1, recovery on 1.2, and the other tests
     - fail on 1.1, pass on 1.2
     - ``silent`` fails on the 1.1 RTL (every trigger refused from trigger
       79 on) and passes on 1.2, as does ``silent_two`` (two stuck buses,
       then a third), which answers review row R37. All 12 runs pass
     - met
   * - Mutants and coverage of the patched copy
     - as 1.1
     - 26 of 30 and 20 of 20, 99.8% of lines and 99.1% of branches
     - met
   * - Model check of a lane whose disable changes in any cycle
     - no error, under 5 minutes
     - no error in 2 min 40 s (``make eco-model``, outside the whole run).
       Its counterexample became test ``disable_lag``
     - met
   * - Release run, views and readback of the ECO
     - pass
     - release run SIGNOFF PASS with 31 checks, the record included.
       ``make eco-views`` and ``make eco-views-check`` pass (24 figures
       within 0.01 ns)
     - met

The locked limits of this release, with its figures, are in the README's
table. Whole run 12 also gave a registers-alone spread of 0.379 ns at the
slow corner, which misses release 1.1's aim of 0.25 ns. Read per um2 of cut,
the worst supply via would be at 0.556 of the LEF limit, which is not judged.

The ECO adds 3,325 cells for a change that synthesis writes in 155 cells and
79 flip-flops, because the graft works at the register boundary of the 1.1
netlist. The timing repair moved 32 sized-up 1.1 cells, which [frozen] lists.
The moved set changes whenever the ECO's inputs do, and
``eco/frozen_except.py`` rewrites the list. The kit's extra DRC rules were not
run on the ECO's layout.

``runs/release_1_2.rst`` records the stall and the recovery, the graft, the
attempts that failed, whole runs 10 to 12, the release run and the views.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures against the block's targets, from whole run 12 unless
a row says otherwise, as the README gave them until release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Limit
     - Release 1.2
   * - Sustained ingest
     - 8,000 hits a kcycle or more
     - 8,000, and 7,500 with one bus disabled
   * - Testbench on RTL and netlists
     - every run passes
     - 12 of 12 runs, gate level 24 of 24, 8-bank bench 20 of 20 (local build)
   * - BIST on the final netlist
     - passes
     - passes
   * - Coverage
     - 90% of lines and branches
     - 99.8% of lines, 99.1% of branches
   * - Mutants caught
     - 85% of 30, 70% of the 20 in control
     - 26 of 30, 20 of 20
   * - Bank protocol model check
     - no error, under 5 minutes
     - no error, 2 min 40 s (outside the whole run)
   * - Setup, core clock 6.25 ns, every mode, slow corner, 5% OCV
     - no negative slack, +0.10 ns since 1.1
     - +0.116 ns
   * - Hold, fast corner
     - no negative slack, +0.05 ns since 1.1
     - +0.059 ns
   * - Clock skew over all sinks
     - 0.6 ns, 0.50 ns since 1.1
     - 0.486 ns slow, 0.367 ns fast
   * - Clock insertion delay
     - 3.0 ns, 2.70 ns since 1.1
     - 2.656 ns slow
   * - Clock skew of the registers alone
     - 0.25 ns (aim of 1.1)
     - 0.379 ns slow, missed (1.1 missed it too)
   * - Outline
     - die at most 5,470,000 um2, aspect 2.9 to 3.1
     - 4028.64 x 1357.02 um (5,466,945 um2), aspect 2.969
   * - Utilization
     - 62% at the start
     - 2,354,170 um2 of cells after routing
   * - Static IR drop
     - 1.6% at peak, 2% at 1.25 times peak
     - 0.89% (VSS), 1.115% at 1.25 times
   * - Supply electromigration, rails included
     - 0.42 of the LEF's DC limit, 0.38 since 1.1
     - 0.329 (a VSS Metal1 rail)
   * - Router, DRC, LVS, antennas, the kit's extra DRC rules
     - clean
     - clean; of the extra rules, the well, front-end and back-end decks found no marker, and the rest was stopped by a full disk after 2.5 h
   * - Equivalence of the final netlist with the RTL
     - proved
     - proved
   * - Scan
     - 16 chains within one flop, shift through every chain
     - 16 chains of 1,459, shift passes
   * - Four-state check after reset
     - no unknown control output
     - passes on the RTL and the routed netlist
   * - Size
     - about 95,000 placed cells (locked bound 190,000)
     - 105,562 placed (1.1's 102,237 and 3,325 added), 70,209 synthesized
   * - Placed standard cells (``make cell-classes``)
     - at most 96,000 (new in 1.3)
     - 105,562 (``make cell-classes`` on whole run 12's DEF)
   * - Power at peak, sustained window
     - at most 208 mW (new in 1.3)
     - 216.8 mW
   * - Clock network power at peak
     - at most 41 mW (new in 1.3)
     - 43.9 mW (sign-off's ``clock_power_mw``, clock gates included)

Release 1.1
-----------

Release 1.1 is commit ``5457dce``. It has the same RTL, ports, pin positions
and layers, outline and supply taps as release 1.0, with a new layout. The
flow extracts and estimates wires as sign-off does (``runs/parasitics.rst``),
the clock tree was rebuilt (``runs/clock_tree.rst``), the column port
registers stand under their pins (``runs/column_inputs.rst``), and the taps
feed only the south supply buses (``runs/rail_taps.rst``). The RTL was frozen
at commit ``d93c921`` for this release. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit message.

Whole run 9 on a clean checkout of ``5457dce`` gave SIGNOFF PASS with 29
checks passed, every project check passed, and ``signoff/pending`` is empty.
It repeated whole run 8 on the same commit with the same figures. The release
run on that checkout (``signoff run signoff/rdo.toml --release``) gave
SIGNOFF PASS with 30 checks passed, the record check included (34 minutes).
``make views``, ``make views-check`` and ``make abstract-pins`` passed on that
checkout, and ``make pin-orders`` rewrote the pin tables with every row
unchanged. The kit's extra DRC rules then ran on that layout alone (2 h 26
min), and every deck passed with no marker. The commits after ``5457dce``
change documents and records only.

CI (``.ci/run`` with an empty HOME) passed all 15 steps on a clean clone of
commit ``57e0918`` in 21 minutes, with the same slack figures as whole run 9.
After release 1.2, ``make final`` on a clean checkout of ``5457dce`` rebuilt
the DEF with the checksum that the pin tables name (``b7c0bfb5cb13``), as the
1.1 part of whole run 12 did.

Against release 1.0 it gains 0.085 ns of setup, 0.007 ns of hold, 0.096 ns of
skew and 0.292 ns of insertion delay, and the worst supply segment falls from
0.410 to 0.325 of the LEF limit. Its own targets, with release 1.0 from whole
run 5 and release 1.1 from whole run 9:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 26 8

   * - Target
     - Bar
     - 1.0
     - 1.1
     -
   * - Setup, slow corner, every mode
     - +0.10 ns
     - +0.031 ns
     - +0.116 ns
     - met
   * - Hold, fast corner
     - +0.05 ns
     - +0.052 ns
     - +0.059 ns
     - met
   * - Skew over all sinks, slow (fast)
     - 0.50 ns
     - 0.555 (0.390) ns
     - 0.459 (0.351) ns
     - met
   * - Registers alone, slow (fast)
     - 0.25 ns
     - 0.471 (0.335) ns
     - 0.354 (0.283) ns
     - missed
   * - Insertion delay, slow (fast)
     - 2.70 ns
     - 2.916 (1.458) ns
     - 2.624 (1.278) ns
     - met
   * - Worst supply segment at peak
     - 0.38 of the LEF limit
     - 0.410
     - 0.325
     - met
   * - Pins, layers, outline and taps as in 1.0
     - equal
     -
     - pin tables regenerate with every row unchanged, abstract pins equal
     - met
   * - Placed cells by class, clock power
     - reported
     -
     - clock network 45.0 mW in 1.0, 43.6 mW in 1.1
     - done

The registers alone still spread 0.354 ns at the slow corner and 0.283 ns at
the fast one after the attempts of ``runs/clock_tree.rst`` (zones, a tighter
bound in the tree builder, gates moved to their registers, balance on the
global routes, each SRAM on its read registers' tree). About 1% of the
registers at each end cause it. Gated groups of SRAM read and output buffer
registers arrive late, and column port and bank lane registers early. The tree
builder's own trees spread 0.11 to 0.13 ns before routing and about 0.1 ns
more after it. The locked skew limit (0.6 ns over all sinks) passes with
0.14 ns to spare.

The locked limits, from whole run 9:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Release 1.1
   * - Sustained ingest
     - 8,000 hits a kcycle
   * - Testbench, BIST on the final netlist
     - pass on the RTL and both netlists, BIST passes (``make bist-final``)
   * - Coverage and mutants
     - 99.8% of lines and 99.1% of branches, 26 of 30 and 20 of 20 with
       survivors 13, 16, 21 and 30 as in 1.0
   * - Bank protocol model check
     - not rerun, as the RTL is unchanged
   * - Core clock
     - setup +0.116 ns (func, slow), hold +0.059 ns (fast), all 57 items met
   * - Clock skew and insertion delay (``make clock-final``)
     - as in the table above
   * - Outline, utilization
     - as in 1.0, 75.4% routed
   * - Static IR drop
     - 0.88% (10.6 mV, VSS) at 215.1 mW, 1.10% at 1.25 times
       (``make power-report``)
   * - Supply electromigration (``make em``)
     - 0.325 (a VSS Metal1 rail), TopMetal2 taps 0.216, vias 0.020 a cut
       (0.544 read per um2 of cut, not judged)
   * - Router, DRC, LVS, antennas
     - clean, the kit's extra rules included
   * - Equivalence, scan, four-state check
     - as in 1.0
   * - Size
     - 102,237 placed cells (70,054 synthesized), 2.319 mm2 of cells
   * - Power at peak
     - 215.1 mW, 81.5 mW in the SRAMs and 43.6 mW in the clock network
   * - Views for the chip
     - the same set as 1.0, readback passes with 24 figures within 0.01 ns,
       abstract pins and outline equal to 1.0's

``runs/release_1_1.rst`` records whole runs 6 to 9, the release run, the
views and pins, the kit's extra DRC rules and the comparison with release 1.0,
including placed cells by class.

Release 1.0
-----------

Release 1.0 is commit ``8cdb1ea``. Whole run 5 on a clean checkout of it gave
SIGNOFF PASS with 28 checks passed, and every project check passed.
``signoff run signoff/rdo.toml --release`` on that checkout then gave SIGNOFF
PASS with 29 checks passed, the record check included. ``make final`` on a
clean checkout of it still builds the same routed block (104,894 placed
cells). Its figures, from whole run 5:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Release 1.0
   * - Sustained ingest
     - 8,000 hits a kcycle
   * - Testbench on RTL and netlists
     - 16 of 16 on the RTL, gate level from three random starts and all
       ones on both netlists (24 of 24)
   * - BIST on the final netlist
     - passes (``make bist-final``)
   * - Coverage
     - 99.8% of lines, 99.1% of branches, no exclusion
   * - Mutants
     - 26 of 30 and 20 of 20. Survivor 16 is proved equal to the RTL on a
       cut (``make mutant-pdr-16``), 13 and 21 are unproved, and 30 changes
       an order that the interface leaves free (*Umbrine-RDO
       specification*, section Verification)
   * - Bank protocol model check
     - no error, 3 min 21 s (``make model``)
   * - Core clock
     - setup +0.031 ns (func, slow), hold +0.052 ns (fast), all 57 items met
   * - Clock skew and insertion delay
     - skew 0.555 ns slow and 0.390 ns fast, insertion 2.916 ns slow
   * - Outline
     - die 4028.64 x 1357.02 um (5,466,945 um2), aspect 2.969, core
       4015.20 x 1341.90 um
   * - Utilization
     - 61.9% synthesized, 70.1% placed with scan flip-flops, 75.9% routed
       (cells and SRAMs over the core, ``make check`` on the placed design)
   * - Static IR drop
     - 0.84% (10.1 mV, VSS) at 216.1 mW, 1.05% at 1.25 times
       (``runs/ir_em_report.rst``)
   * - Supply electromigration
     - 0.410 (a VSS Metal1 rail by a tap), straps 0.177, vias 0.038 a cut
       (1.061 read per um2 of cut, not judged)
   * - Router, DRC, LVS, antennas
     - router 0 markers, DRC (main rules), LVS and antennas pass. The kit's
       extra rules were not run on this layout
   * - Equivalence of the final netlist
     - sign-off's equiv and rtl checks pass, and ``make equivalence``
       proves it against the RTL
   * - Scan
     - 16 chains of 1,454 to 1,455 with one lockup latch,
       ``make scan-shift`` passes on the routed netlist
   * - Four-state check after reset
     - ``make xcheck`` and ``make xcheck-final`` pass
   * - Size
     - 104,894 placed cells (70,054 synthesized), 2.347 mm2 of cells
   * - Power at peak
     - 216.1 mW over the sustained window, 81.5 mW in the SRAMs and 45.0 mW
       in the clock network
   * - Views for the chip
     - GDS, abstract LEF, netlists, SPEF and Liberty at three corners and
       the SDC of three modes, read back within 4 ps
       (``runs/views_readback.rst``)

``runs/signoff_run.rst`` records the whole sign-off runs up to run 5 and the
release run, and ``runs/first_route.rst`` the first routed block.

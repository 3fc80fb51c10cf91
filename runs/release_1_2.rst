Release 1.2
===========

Release 1.2 adds the column bus disable (registers COL_DISABLE and COL_OPEN) as
a functional ECO on release 1.1's routed database (commit ``5457dce``).
Release 1.2 is commit ``499f00d``: whole run 12 on a clean checkout of it
passed sign-off and every project check for both configurations, and the
release run and the views followed on that checkout (section Release run and
views). Whole run 10 had failed the project's clock check of the ECO, fixed in
commit ``85d605f``; whole run 11 (commit ``bedfd25``) passed, and test
``silent_two`` came after it. The
RTL and testbench of 1.1 stay as they are; the change is ``eco/rtl.patch`` and
``eco/tb.patch`` on copies under ``build/eco``, and ``make eco-final`` builds
the ECO's database from ``make final``'s. This record holds the stall before
and the recovery after, the change's cells, the routing it touched, the
attempts that failed on the way, and the sign-off runs.

The stall and the recovery
--------------------------

The patched testbench's test ``silent`` stops bus 5 inside the event of tag
17 while triggers and decisions go on. On the 1.1 RTL (the same test, seed 7,
in a local build of the patched bench against ``rtl/``) the block stalls and
the disable has no effect::

    silent: 110 triggers, every one refused from trigger 79 on (it asks for tag 14), 62 tags in use from tag 14
    ERROR: cycle 4034: silent: COL_OPEN 00000000 in the stall, expected only bus 5 (00000020)
    ERROR: cycle 4267: COL_DISABLE write of 0020: apb_pslverr 1, status 0
    ERROR: cycle 6167: silent: stall, every trigger refused from trigger 79 on and still after COL_DISABLE was written
    BENCH FAIL: 28 errors in test silent

On the patched RTL the stall comes at the same trigger, COL_OPEN reads 0x20 on
every read, and after the write 57 of 60 triggers are accepted, with 35
frames that carry no hit of bus 5. In the signed-off run (seed 7 after the
``refuse`` test) every trigger is refused from trigger 82 on, with 64 tags in
use (``bench_stall_refused_from_trigger``, ``bench_stall_tags_in_use``).

Two and three stuck buses
-------------------------

Test ``silent_two`` (run ``apb,silent_two``, seed 8, commit ``499f00d``) stops
bus 5 inside the event of tag 17 and, from the 41st trigger on, lets bus 3
send only the first hit of each event, so that at the stall bus 3 has not
closed the newest tag. It follows the procedure of the integration notes. On
the patched RTL (a local build of the patched bench, as sign-off builds it)::

    silent two, buses 5 and 3: 110 triggers, every one refused from trigger 78 of them on
    silent two, buses 5 and 3: COL_OPEN 0028 on four reads in the stall
    silent two, buses 5 and 3 disabled: COL_DISABLE 0028, 59 of 60 triggers accepted and 34 frames after it was written
    silent two, bus 11: 110 triggers, every one refused from trigger 69 of them on
    silent two, bus 11: COL_OPEN 0800 on four reads in the stall
    silent two, buses 3, 5 and 11 disabled: COL_DISABLE 0828, 53 of 60 triggers accepted and 34 frames after it was written
    silent two, bus 11 cleared while silent: 100 triggers, every one refused from trigger 65 of them on
    silent two, bus 11 cleared while silent: COL_OPEN 0800 on four reads in the stall
    silent two, bus 11 disabled again: COL_DISABLE 0828, 54 of 60 triggers accepted and 31 frames after it was written
    silent two: bus 3 cleared, 18 headers with bus 3 and 11 hit words of it
    test apb,silent_two passed at cycle 26475, 137 frames (69 region of interest, 298 hits in them), 10300 hits stored

COL_OPEN also read 0x28 after a wait of 200 cycles with CTRL.ENABLE low. The
test fails where it should: on the 1.1 RTL COL_OPEN answers with
``apb_pslverr`` and reads 0 in the first stall (20 errors, the bench's limit),
and on a copy of the patched RTL in which bank 11 never sees its disable bit
the third disable leaves the stall (``0 of 60 triggers accepted and 0
frames``, then 64 tags still in use).

Its first version failed on the patched RTL at seeds 1, 8 and 28, with
triggers that the block refused where the reference model expected a tag.
The reference model of release 1.1 holds a rejected tag free 3,000 cycles
after its decision and last close. The free engine, however, queues rejected
tags in rotation order whether they are closed or not, eight at most, and the
lanes retire that queue in order, so the rejects of tags that bus 11 never
closes held back the free of an older reject beyond that bound. The
specification's unit contract for the drain gives that queue, so the block was
right and the model too strict.
The patched model now counts the 3,000 cycles from the close of any other
rejected tag that stayed open more than 1,000 cycles after its decision, and
makes no prediction while such a tag is still open. With it, ``silent_two``
passes at seeds 1, 3, 7, 8, 13, 21, 22, 28, 31, 32 and 33, and the twelve runs
of ``eco/design.json`` pass. The 1.1 testbench keeps the old rule, and its
runs pass with it. On the patched copy, sign-off's function group (``--only
lock,design,bench,mutants,coverage``) passed with the same mutant verdicts as
before (26 of 30, survivors 13, 16, 21 and 30; 20 of 20 in control logic).

The change
----------

Synthesized as release 1.1 was, the patched RTL has 70,229 cells and 23,344
registers against 70,074 and 23,265 (``make eco-synth``): 79 new flip-flops
and 155 more cells. The ECO does not copy that netlist. ``eco/graft.v`` holds
the same change at the register boundary of 1.1's netlist, one module a unit:
it reads register outputs and the next states that 1.1's logic already forms
at register inputs, and gives the patched next states. Each module is
synthesized alone (``make eco-graft``):

=====================  =====  ============================================
Module                 Cells  Instances
=====================  =====  ============================================
``rdo_eco_lane``       148    16, one a bank (2 flip-flops each)
``rdo_eco_regs``       117    1 (32 flip-flops)
``rdo_eco_framer``     69     1
``rdo_eco_apb``        16     1 (15 flip-flops and a tie cell)
``rdo_eco_drain``      16     1
=====================  =====  ============================================

That is 2,586 cells. The 1.1 lane logic is shown an empty input buffer while
its bus is disabled (the loads of the buffer-empty flag inside the lane move to
a graft net), so it takes nothing, closes nothing and counts nothing, and the
graft replaces 49 register inputs a lane: the buffer's pointers and fill, the
credit and drop pulses, the skip flag, the open pointer and count, and the
close register. 80 inverters stand between the graft and the two registers of
each bank that reset to 1 (the buffer-empty and initialization flags), which
hold their complement, and 15 input buffers serve the write data ports that
release 1.1 left unread. The new flip-flops go on leaves of their registers'
clock trees with a sink to spare, near the leaf's buffer and with an arrival
near the median of the trees (attempt 6 below).

Sign-off's [frozen] check gives the size of the change on the routed block,
against the change synthesized alone (2,586 graft cells; the patched RTL
synthesized whole has 155 cells and 79 flip-flops more than 1.1's):

===================  ====================  ====================
Figure               Whole run 10          Whole runs 11 and 12
                     (``59cb53b``)         (``bedfd25``, ``499f00d``)
===================  ====================  ====================
cells added          2,946                 3,325
cells removed        0                     0
cells resized        22                    91
cells moved          10                    32
nets rerouted        7,131                 8,087
===================  ====================  ====================

Whole runs 11 and 12 built the same ECO (their final DEFs are equal byte for
byte), since the leaf choice of commit ``85d605f`` is the last change to the
ECO's inputs. The 32 moved cells are 1.1 cells that the timing repair sized up
and that no longer fitted their place (``eco_moved_cells.txt``); every other
1.1 cell was locked while the new ones were placed. The repair on sign-off's
parasitics adds more buffers than in whole run 10, since the new flip-flops'
leaves lie further from their logic. [frozen] names them and
the 79 flip-flops that join the clock tree; ports, pins, pin order and outline
are unchanged. Placed cells by class (``make cell-classes`` on the ECO of
commit ``5142960``, an earlier build of the same graft):

======================  =======  =======
Class                   1.1      1.2
======================  =======  =======
clock tree buffers      4,731    4,731
clock gates             756      756
repair buffers          15,396   15,866
hold delay cells        2,173    2,175
tie cells               4,376    4,377
antenna diodes          4,665    4,665
logic                   70,140   72,624
placed standard cells   102,237  105,194
======================  =======  =======

.. image:: eco_graft.png

The picture (``eco/graft_image.py`` on the DEF of the ECO of commit ``85d605f``,
equal byte for byte to whole run 12's) shows the grafted cells
in red over 1.1's in grey, with the SRAMs in blue: beside the registers of
each bank and in the control column at the west end.

Scan. The 15 write data flip-flops join chain 0 among its ``pclk``
flip-flops, and chain 0 hands the 11 ``clk`` flip-flops before its last one to
other chains in blocks of 5, 5 and 1, so all 16 chains hold 1,459 and
chain 0 still ends on a flip-flop with a reset. ``make eco-scan-shift`` shifts
through all of them.

What failed on the way
----------------------

Every attempt ran ``make eco-route`` (about 5 minutes) on the same 1.1
database.

1. A mux at every register input that the disabled lane changes, with the
   1.1 logic left as it was. The correction of the free count (1.1's next
   count plus its take) stood behind 1.1's adder: setup -0.88 ns after three
   repair rounds, with the fill and empty flags and the discard flag also
   under 0.10 ns. The lane logic was then shown an empty buffer instead, which
   leaves the free count to 1.1's logic.
2. The equivalence check of the grafted netlist with the patched RTL ended
   NOT-EQUIVALENT at ``col_credit[13]``, and a lockstep simulation of both
   showed the netlist going unknown when bus 5 was disabled. The buffer-empty
   and initialization registers reset to 1 and hold their complement, which
   the graft had read as true values. With inverters the check passes.
3. With every 1.1 cell kept from resizing, the repair reached only -0.54 ns
   (the framer's output register, whose header mask now reads the graft).
   Letting the repair size 1.1 cells in place met timing, but it also moved
   cells (``repair_timing`` moves cells for shorter wires unless told not to).
   Putting the moved cells back left wires under their new size and the
   extraction stopped on a short (ODB-0390). The repair now runs with
   ``-skip_cell_moves``, and a cell that it sizes beyond its room is moved by
   the placement and listed.
4. The X check of the routed netlist found ``scan_out[0]`` unknown after
   reset: chain 0 had handed away its last flip-flops and ended on one
   without a reset. Chain 0 now keeps its last one.
5. The scan shift failed on chains 5 and 13: 1.1's stitch takes some scan
   links from functional inverters, and the split of the buffer-empty flag had
   moved two such inverters behind the graft. Scan inputs now count as outside
   the lane.

6. Whole run 10 (below) found the skew over all sinks at 0.835 ns against
   the limit of 0.60: the leaves with a sink to spare nearest the new
   flip-flops were early ones, and the column open registers of banks 0, 7
   and 10 took their clock at 1.79 to 1.85 ns against registers from
   2.27 ns. The leaf is now chosen by distance and by its arrival against the
   median of the register's trees, read on release 1.1's last extraction
   (commit ``85d605f``). On sign-off's parasitics of that build the skew over
   all sinks is 0.486 ns, insertion 2.656 ns and registers alone 0.379 ns,
   against 0.577 ns (flow's extraction) when the arrivals were read on
   estimates, and 0.835 ns before.

Sign-off runs
-------------

Before the whole run, ``signoff run signoff/rdo_eco.toml --only`` the layout,
netlist and timing checks on the ECO's database after attempt 5 passed all 18,
with setup +0.11648 ns and hold +0.058593 ns, the figures of release 1.1: the
worst paths are 1.1's own. The 16 disable paths from the register file to the
banks have about 2.1 ns of setup slack at the slow corner, the COL_OPEN paths
back about 2.1 ns, and the COL_DISABLE register's input 0.30 ns (OpenROAD on
that run's parasitics).

Whole run 10
------------

``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean checkout of commit
``59cb53b`` (8 threads, 80 minutes). Release 1.1's part ended as whole run 9
did: ``SIGNOFF PASS rdo: 29 passed`` and every project check passing, with the
rows of ``runs/signoff.csv`` for ``rdo`` unchanged. The ECO's part ended::

    SIGNOFF PASS rdo_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_one_disabled_hits_per_kcycle=7500 bench_stall_refused_from_trigger=82 bench_stall_tags_in_use=64
      synth_cells=70209 cell_area_um2=2.3503e+06 wire_length_um=8.582e+06 power_mw=216.85
      setup_slack_ns=0.11648 hold_slack_ns=0.058593
    FAIL  eco_clock_tree
    PASS  eco_electromigration
    PASS  eco_power_report
    PASS  eco_scan_shift
    PASS  eco_xcheck
    PASS  eco_xcheck_final
    PASS  eco_equivalence
    PASS  eco_bist_final

``eco_clock_tree`` (``make eco-clock-final`` on the run's SPEF)::

    clock slow clk: 23345 sinks (72 macro pins), 4708 tree cells
      earliest arrival 1.809 ns at g_bank[10].u_bank.col_open$_DFF_PN0_/CLK
      mean 2.391 ns, skew 0.835 ns (limit 0.60), insertion delay 2.644 ns (limit 3.00)
      registers alone 1.809 to 2.644 ns, skew 0.835 ns
    CLOCK REPORT FAIL: slow: clock clk skew 0.835 ns over 0.60

Other lines of the ECO's report: bench 16 of 16 and gatesim 24 of 24; coverage
99.8% of lines and 99.1% of branches; mutants 26 of 30 and 20 of 20 in control;
0 opens, shorts and violations on 102,406 nets; DRC and LVS pass; power 216.8 mW
over the sustained window; IR 0.845% (VDD) and 0.889% (VSS); worst supply
segment 0.330 of the LEF limit (a VSS Metal1 rail, as in 1.1) and 0.291 on VDD
(``make eco-em``). The ECO stage took 277 s of routing and repair, 2 s of fill
and 26 s of finish, and rebuilt the same moved cells as the build it was
judged against, so the ECO repeats exactly.

The ``rdo_eco`` rows of ``runs/signoff.csv`` are this run's, so they describe
the database of commit ``59cb53b``; the next whole run with ``--record``
rewrites them.

Whole runs 11 and 12
--------------------

``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean checkout of commit
``bedfd25`` (whole run 11) and then of commit ``499f00d`` (whole run 12;
about 85 minutes each, 8 threads; whole run 12 adds test ``silent_two`` and the reference
model's change, section Two and three stuck buses). Both ended the same way::

    SIGNOFF PASS rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  clock_tree_placed, clock_tree, electromigration, power_report, scan_shift,
          xcheck, xcheck_final, equivalence, bist_final
    SIGNOFF PASS rdo_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_one_disabled_hits_per_kcycle=7500 bench_stall_refused_from_trigger=82 bench_stall_tags_in_use=64
      synth_cells=70209 cell_area_um2=2.3542e+06 wire_length_um=8.6157e+06 power_mw=216.85
      setup_slack_ns=0.11557 hold_slack_ns=0.058601
    PASS  eco_clock_tree, eco_electromigration, eco_power_report, eco_scan_shift,
          eco_xcheck, eco_xcheck_final, eco_equivalence, eco_bist_final
    sign-off and own checks of both releases: nothing failed that signoff/pending doesn't list

(lines of the log joined here). The ``rdo`` rows of ``runs/signoff.csv`` are
unchanged and the 1.1 DEF has the checksum that the pin tables name
(``b7c0bfb5cb13``), so ``make final`` still builds release 1.1. The
``rdo_eco`` rows are whole run 12's (whole run 11 wrote the same). Other lines
of whole run 12's ECO report: bench 16 of 16, gatesim 24 of 24, coverage
99.8% of lines and 99.1% of branches, mutants 26 of 30 (1 proved equivalent)
and 20 of 20 in control, [frozen] 7 of 7 with 32 moved cells and 79 flip-flops
in its except list, DRC and LVS pass, IR 0.845% (VDD) and 0.889% (VSS) at
216.8 mW. Own checks on the ECO's database:

==========================================  ===================  =========
Figure (whole run 12)                       Release 1.1 (run 9)  1.2
==========================================  ===================  =========
skew over all sinks, slow corner            0.459 ns             0.486 ns
insertion delay, slow corner                2.624 ns             2.656 ns
registers alone, slow corner                0.354 ns             0.379 ns
skew over all sinks, fast corner            0.351 ns             0.367 ns
worst supply segment (VSS Metal1 rail)      0.325                0.329
IR drop at peak, 1.25 times (VSS)           0.88%, 1.10%         0.892%, 1.115%
scan chains                                 16 of 1,454-1,455    16 of 1,459
==========================================  ===================  =========

Checks on the database of commit ``85d605f``
--------------------------------------------

On that ECO database: ``make eco-scan-shift`` (16 chains of 1,459),
``make eco-xcheck-final``, ``make eco-equivalence`` and ``make eco-pin-orders``
pass. ``signoff run signoff/rdo_eco.toml --only
frozen,placement,parasitics,corners,slack,clocks,electrical,equiv`` on it
passed all 8 (setup +0.11557 ns, hold +0.058601 ns; [frozen] with the 32 moved
cells), and ``make clock-final`` on that run's SPEF passed::

    clock slow clk: 23345 sinks (72 macro pins), 4708 tree cells
      mean 2.392 ns, skew 0.486 ns (limit 0.60), insertion delay 2.656 ns (limit 3.00)
      registers alone 2.277 to 2.656 ns, skew 0.379 ns
    clock fast clk: 23345 sinks (72 macro pins), 4708 tree cells
      mean 1.090 ns, skew 0.367 ns (limit 0.60), insertion delay 1.296 ns (limit 3.00)
      registers alone 0.997 to 1.296 ns, skew 0.299 ns

The other checks of sign-off (DRC, LVS, power, IR, routing, the function group)
and the EM, power report and BIST checks were not run on this database.

Release run and views
---------------------

On the checkout of whole run 12 (commit ``499f00d``), after it:

- ``signoff run signoff/rdo_eco.toml --release -j 8``: ``SIGNOFF PASS rdo_eco: 31 passed; not
  applicable: rebuilt, levels, faults`` (33 minutes), the record check
  passing on the 22 figures that whole run 12 wrote and the goal
  ``bench_one_disabled_hits_per_kcycle`` among the 5 goals.
- ``make eco-views`` (224 s): ``VIEWS PASS: 14 files in build/eco/views``
  (GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty at
  the slow, typical and fast corners, each corner's model written in a
  session of its own, and the SDC of the three modes).
- ``make eco-views-check``: ``READBACK PASS`` at the three corners (731 pins
  in netlist, LEF and Liberty), ``VIEWS COMPARE PASS: 24 figures within 0.01
  ns, 741 pin shapes equal`` (the slow model against the routed block; the
  largest difference 0.003 ns, at ``col_credit[0]`` and ``trg_refused``), and
  ``SDC READ PASS`` for func, shift and capture. The fast model's
  clock-to-output at ``col_credit[0]`` is 1.506 ns against 3.440 ns in the
  slow one.
- ``make eco-abstract-pins``: ``PIN COMPARE PASS: outline, every pin's
  direction, use, layers and shapes equal`` to release 1.0's (733 pins,
  outline 4028.64 x 1357.02 um).
- ``make eco-pin-orders``: every pin table written from the ECO's DEF equals
  the committed one but for its first line.

The same views, readback and pin checks had passed on whole run 11's
checkout, whose ECO DEF is the same.

Not done for release 1.2
------------------------

The kit's extra DRC rules (``signoff/rdo_extra.toml``) were not run on the
ECO's layout (2 h 26 min on release 1.1's, with nothing beside it). The 8-bank
bench of the patched copy (``make eco-bench8``, 20 runs) passed in a local
build of commit ``499f00d``'s patched sources; CI runs it, whole runs don't.
The layout's setup slack on the flow's timer after the repair is +0.08 ns
(+0.09 ns in whole run 10's build, which sign-off read as +0.116 ns).

Release 1.1
===========

Release 1.1 is the layout of commit ``5457dce``: the same RTL (frozen at
``d93c921``), ports, pin positions and layers, die and core outline and
supply taps as release 1.0 (commit ``8cdb1ea``), with the changes recorded in
``parasitics.rst`` (the flow's extraction and wire estimates matched to
sign-off's), ``clock_tree.rst`` (the clock tree), ``column_inputs.rst`` (the
column port registers under their pins) and ``rail_taps.rst`` (the taps on the
south buses alone), and two later changes at the clock port described below.
This record holds the whole sign-off runs of those commits, the release run,
the views and the comparison with release 1.0.

Whole run 6, commit ``d704022``
-------------------------------

``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean checkout. The
sign-off command ended ``SIGNOFF PASS rdo: 29 passed``, but two project checks
failed::

    FAIL  electromigration
    FAIL  power_report

Both failed on one item: a VDD Metal1 rail at (1984, 11.34) um, in the lowest
row beside the clock port, carried 0.481 of the LEF limit against 0.42. The
trunk balance buffers that the clock steps put by the port (attempt E in
``clock_tree.rst``) had been legalised into the rows beside the trunk drivers,
and those rows' rails fed all of them. The other figures of this run were
not carried into this record; its build folder is gone.

Commit ``da7c644`` moved the balance buffers 40 um north of their drivers.
``signoff run --only power,ir`` on that layout, with ``make em``, still read
0.442 on the same rail: three trunk drivers stood on it side by side. Whole
run 7 on that commit was stopped during the flow for that reason.

Commit ``5457dce`` sets the trunk drivers 15 um apart going north from the
port, each on rails of its own.

Whole runs 8 and 9, commit ``5457dce``
--------------------------------------

Whole run 8 ran ``make signoff`` with ``--record`` on a clean checkout of
``5457dce`` and ended ``SIGNOFF PASS rdo: 29 passed`` with every project check
passing. Its build folder was lost with the machine it ran on, so whole run 9
repeated it on a new clean checkout of the same commit (8 threads, 35 minutes
with the flow). The ``runs/signoff.csv`` that each run wrote is the same, byte
for byte, and it is the record committed here. Whole run 9 ended::

    SIGNOFF PASS rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: synth_cells=70054 die_area_um2=5.4669e+06 core_area_um2=5.388e+06 cell_area_um2=2.3192e+06
      wire_length_um=8.1953e+06 power_mw=215.08 setup_slack_ns=0.11595 hold_slack_ns=0.058593 die_aspect=2.9687
    PASS  clock_tree_placed
    PASS  clock_tree
    PASS  electromigration
    PASS  power_report
    PASS  scan_shift
    PASS  xcheck
    PASS  xcheck_final
    PASS  equivalence
    PASS  bist_final
    sign-off and own checks: nothing failed that signoff/pending doesn't list

Lines of its report:

- slack: worst setup +0.11595 ns (func, slow; ``g_bank[12]``'s SRAM
  ``A_DOUT[19]`` to ``a_q[19]``), worst hold +0.058593 ns (fast, the BIST
  write enable of ``g_bank[15]``'s SRAM); shift and capture setup +1.349 ns.
  57 of 57 items passed.
- placement: 102,237 placed cells, 2,319,159 um2 of cells and 1,742,223 um2 of
  SRAMs, 75.4% of the core.
- routing: 0 opens, 0 shorts, 0 violations; 8,195,276 um of wire, 845,252
  vias. DRC (main rules) and LVS: no marker, 0 opens, 0 shorts.
- power: 215.1 mW over the sustained window (4,722 to 20,721 ns), of which
  43.64 mW in the clock network and 81.46 mW in the SRAMs.
- ir: 0.840% on VDD (10.1 mV), 0.884% on VSS (10.6 mV).
- coverage 99.8% of lines and 99.1% of branches; mutants 26 of 30 (86.7%) and
  20 of 20 in control.

``make clock-final`` on this run's SPEF (project check ``clock_tree``)::

    clock slow clk: 23281 sinks (72 macro pins), 4708 tree cells
      mean 2.380 ns, skew 0.459 ns (limit 0.60), insertion delay 2.624 ns (limit 3.00)
      macro clock pins 2.165 to 2.340 ns
      registers alone 2.270 to 2.624 ns, skew 0.354 ns
    clock fast clk: 23281 sinks (72 macro pins), 4708 tree cells
      mean 1.084 ns, skew 0.351 ns (limit 0.60), insertion delay 1.278 ns (limit 3.00)
      macro clock pins 0.927 to 1.064 ns
      registers alone 0.995 to 1.278 ns, skew 0.283 ns

``make em`` on this run's ``ir/`` folder (project check
``electromigration``): worst VSS segment 0.325 of the LEF limit (a Metal1 rail
at (441.7, 120.96) um), worst VDD segment 0.289 (a Metal1 rail at (2589.3,
18.9) um), TopMetal2 taps at most 0.216, vias at most 0.020 a cut (0.544 read
per um2 of cut, not judged). ``make power-report``: at 1.25 times the power the
drop is 1.052% (VDD) and 1.104% (VSS); tap currents 27.0, 35.7, 37.2, 37.8
and 41.6 mA (VDD, west to east) and 40.8, 37.6, 36.4, 35.0 and 29.5 mA (VSS).

Release run
-----------

``signoff run signoff/rdo.toml --release -j 8 --out build/signoff/release``
on the same checkout of commit ``5457dce``, after whole run 9 had recorded
``runs/signoff.csv``, took 34 minutes and ended::

    PASS  drc          3 of 3 items passed, 1494 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal whole run 9's. It lists the same four mutant survivors (13,
16, 21 and 30) as release 1.0.

Views, pins and outline
-----------------------

On the same checkout after whole run 9, ``make views``, ``make views-check``
and ``make abstract-pins`` ended::

    VIEWS PASS: 14 files in build/rdo/views
    READBACK PASS: 12 port figures in build/rdo/views/check/slow_1p08V_125C.figures
    READBACK PASS: 12 port figures in build/rdo/views/check/typ_1p20V_25C.figures
    READBACK PASS: 12 port figures in build/rdo/views/check/fast_1p32V_m40C.figures
    VIEWS COMPARE PASS: 24 figures within 0.01 ns, 741 pin shapes equal
    SDC READ PASS: build/rdo/views/sdc/rdo_top_func.sdc
    SDC READ PASS: build/rdo/views/sdc/rdo_top_shift.sdc
    SDC READ PASS: build/rdo/views/sdc/rdo_top_capture.sdc
    pins: 733 in doc/pins/abstract_pins_1.0.txt, 733 in build/rdo/views/rdo_top.lef; outline (4028.64, 1357.02)
    PIN COMPARE PASS: outline, every pin's direction, use, layers and shapes equal

The Liberty views are written one corner to a session. ``make pin-orders`` on
the routed DEF of whole run 9 wrote the six pin tables in ``doc/pins`` with
every row unchanged; ``git diff`` shows only the first line of each, which
names the DEF's checksum (``b7c0bfb5cb13`` for ``8daaa9fa2e10``), and the
tables are committed with that line.

Release 1.0 builds as before: ``make final`` on a clean checkout of
``8cdb1ea`` gave a routed DEF with the same 104,894 placed cells as whole
run 5.

Before and after
----------------

Sign-off's figures, release 1.0 from whole run 5 (commit ``8cdb1ea``) and
release 1.1 from whole run 9 (commit ``5457dce``); the clock figures from
``make clock-final`` on each run's SPEF, the supply figures from ``make em``.

===========================================  ==================  ==================  ==============
Figure                                       1.0                 1.1                 1.1's target
===========================================  ==================  ==================  ==============
setup, slow corner, every mode               +0.031 ns           +0.116 ns           +0.10 ns
hold, fast corner                            +0.052 ns           +0.059 ns           +0.05 ns
skew over all sinks, slow                    0.555 ns            0.459 ns            0.50 ns
registers alone, slow                        0.471 ns            0.354 ns            0.25 ns, missed
insertion delay, slow                        2.916 ns            2.624 ns            2.70 ns
skew over all sinks, fast                    0.390 ns            0.351 ns            0.50 ns
registers alone, fast                        0.335 ns            0.283 ns            0.25 ns, missed
insertion delay, fast                        1.458 ns            1.278 ns            2.70 ns
worst supply segment at peak                 0.410 (VSS rail)    0.325 (VSS rail)    0.38
IR drop at peak (limit 1.6%)                 0.84%               0.88%
power at peak                                216.1 mW            215.1 mW
clock network power at peak                  45.0 mW             43.6 mW
placed cells                                 104,894             102,237
cell area                                    2,346,580 um2       2,319,159 um2
wire                                         8,174,130 um        8,195,276 um
===========================================  ==================  ==================  ==============

The fast corner's register spread of release 1.0 is its register range in the
integration notes of that release (1.123 to 1.458 ns).

Placed cells by class, from ``make cell-classes`` on the routed DEF of
``make final`` on a clean checkout of ``8cdb1ea`` and on that of whole run 9:

======================  =======  =======
Class                   1.0      1.1
======================  =======  =======
clock tree buffers      5,008    4,731
clock gates             756      756
repair buffers          18,561   15,396
hold delay cells        2,213    2,173
tie cells               4,393    4,376
antenna diodes          4,697    4,665
logic                   69,266   70,140
placed standard cells   104,894  102,237
SRAMs                   20       20
======================  =======  =======

Logic grew by 874 cells: the tap trees' buffers are fewer (4,731 clock
buffers), and the repair buffers dropped by 3,165, most of them the delay cells
and buffers that hold repair put at the column ports in 1.0
(``column_inputs.rst``); on the 1.1 layout ``make column-ports`` counts 0
column inputs with a delay cell at the port (97 in 1.0), and column 15's pin
registers stand a mean 37.9 um from their pins (483 um in 1.0). The logic
class counts every other cell, so resized gates that changed function class
(an inverter pair taken for a buffer) move between classes; that split was not
read cell by cell.

The registers-alone target
--------------------------

The registers alone spread 0.354 ns at the slow corner and 0.283 ns at the
fast one, over the 0.25 ns target, after the attempts A and B (zones), C (a
tighter bound in the tree builder), D (gates moved to their registers), E
(balance on global routes) and F (each SRAM on its read registers' tree) of
``clock_tree.rst``. The spread comes from about 1% of the registers at each
end: gated groups of SRAM read and output buffer registers late, column port
and bank lane registers early, with the tree builder's own trees spreading
0.11 to 0.13 ns before routing and about 0.1 ns more after it. Every locked
limit passes, and release 1.1 keeps this miss listed in the README.

The kit's extra DRC rules
-------------------------

``signoff run signoff/rdo_extra.toml --only drc -j 8 --out build/signoff/extra``
ran on the layout of whole run 9 (commit ``5457dce``), on the same checkout,
from 11:15 to 13:41 UTC with nothing else running on the machine. Every deck
finished, and none found a marker::

    PASS  drc          3 of 3 items passed, 8750 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL rdo (not signed off): 1 passed; not run: (every other check)

Its deck item reads "ran 862 KLayout rules", against 590 for the main rules
alone. Each deck's log gives its time and its count of markers; each ran on
one core, at most four at a time:

=========  ===========================================  ==========  =======  ===========
Deck       Rules                                        Time (s)    Markers  Peak memory
=========  ===========================================  ==========  =======  ===========
extra0     front end (wells, Activ, pSD, gate, seal     8,373       0        6.3 GB
           ring, pad and device rules; 194 rules)
extra1     latch-up LU.a                                885         0        1.8 GB
extra2     latch-up LU.d                                1,738       0        2.3 GB
extra3     latch-up LU.d1                               1,612       0        2.9 GB
extra4     latch-up LU.c and LU.c1                      5,928       0        4.1 GB
extra5     metal, via, fill and slot rules (93 rules)   905         0        4.4 GB
front      main rules, front end                        681         0
back       main rules, back end                         739         0
wells      main rules, wells                            442         0
=========  ===========================================  ==========  =======  ===========

The marker databases (``drc/*.lyrdb``) hold no item. The front-end deck, which
had not finished after 3 hours 35 minutes on the layout before the south
supply buses on another machine, took 2 hours 20 minutes here. Metal density
was not checked: the block carries no metal fill, which the chip adds
(integration notes, *Metal fill*).

First placement with the bank RTL
=================================

The bank RTL replaced the placeholder, the scan chains are now stitched after
global placement (``flow/global_place.tcl`` lifts the regions and then runs the
stitch), and the build was redone from a clean build area with
``NUM_BANKS = 16``::

    scan: 23265 flops in 16 chains of 1454 to 1455, 1771 in the control column, 1 lockup latches,
    756 clock gates on scan_en, 0 tie cells removed

Cells by unit
-------------

Synthesized cells come from ``build/rdo/synth/units.tsv``, placed cells from
the components of ``3_place.def`` (SRAMs not counted). Cells of no unit (port,
repair and fanout buffers) are counted under top level.

====================  =========  =============  ==========
Unit                  plan       synthesized    placed
====================  =========  =============  ==========
column ports (16)     2,400      1,912          1,911
banks (16)            60,800     42,607         44,114
output buffers (16)   (none)     9,451          9,270
tag stores (4)        2,800      2,721          2,870
trigger               3,000      4,151          4,011
drain                 2,500      1,271          1,242
merge and framer      3,500      4,776          4,411
APB and registers     3,500      2,449          2,352
BIST                  2,500      156            156
top level             (none)     318            16,190
total                 81,000     69,812         86,527
====================  =========  =============  ==========

A bank has about 2,670 cells against the 3,800 planned, and the output
buffers, which the plan has no line for, add 590 a bank. The BIST controller is
far below its estimate because the comparators sit in the banks and tag stores.

With ``NUM_BANKS = 8`` synthesis gives 61,406 cells (banks 4,920 each), which
at the ratio seen here (1.24 placed to synthesized) is about 76,000 placed.
Sixteen banks, at 86,527 placed, come nearest the planned 95,000, so
``NUM_BANKS`` stays 16. The 8-bank floorplan does not build at the present
utilization and aspect::

    [ERROR FLW-0907] Quads of 772.0 um are narrower than the tag store (784.5 um).

Placed timing
-------------

Slow corner, scan flip-flops and clock gates in, 5% derates, 0.19 ns setup
uncertainty, ideal clocks, placement parasitics:

=====================  ==============  ===============
                       placeholder     bank RTL
=====================  ==============  ===============
WNS (ns)               0.050           0.121
TNS (ns)               0.000           0.000
hold WNS (ns)          not read        -0.615
global overflow        not read        0.096
=====================  ==============  ===============

Every unit meets setup. The worst paths are the SRAM reads into the bank's
capture registers, with no logic between (for example
``g_bank[11].u_bank.u_store.u_macro/A_DOUT[0]`` to ``g_bank[11].u_bank.a_q[0]``,
0.121 ns), and the tag store's read into ``captured`` (0.144 ns in quad 1).
The worst path with logic in the bank reported by synthesis runs from
``g_lane[0].u_lane.link_ready`` to ``g_lane[0].u_lane.discard``. Hold is
not repaired before the clock tree, so the hold figure is only a count of what
the tree step must mend.

Not checked
-----------

The clock tree, routing, DRC and hold repair were not run. The logic depth of
the bank's worst path was not read from the placed report.

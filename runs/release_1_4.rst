Release 1.4
===========

Release 1.4 takes power out of the RTL. Release 1.3 (whole run 13, commit
``765779c``) ended SIGNOFF OPEN on its peak power goal alone, 208.71 mW
against 208, and three quarters of that power is set by the RTL and the
workload: the SRAM accesses (81.4 mW) and the register clock pins (74.5 mW).
Of the registers, 6,703 ran on the free-running clock and took 50.0 mW. This
record holds the causes read before the change, the RTL change and how its
function was held, the review, every layout attempt and the sign-off runs.

Causes
------

``runs/gating_1_4.rst`` holds the tables of release 1.3, made by
``make gating`` from whole run 13's DEF, netlist and SDC and its release
run's power table and activity:

- Registers on the free-running clock (table 7). Of the 6,703, 3,687 belong
  to groups whose bits change in fewer than 2% of the cycles (23.7 mW): the
  bank's BIST bus copies and comparator, the initialization address, the tag
  pointer copies, the lane's close, open-head, field and lost-tag registers,
  the trigger's 64-bit maps, the drain's maps and the framer's lost copy.
  Another 1,157 change in 2 to 20% of the cycles (7.7 mW), most of them the
  three walks' chase position. The rest change in most cycles: the column
  port's north registers (496 flip-flops, 6.4 mW), the lanes' free counts,
  open counts and input buffer pointers, and single-bit valids.
- SRAM ports (table 8). Every enable is already on an access that the
  function needs (the table's header gives the count), so no SRAM change was
  made.
- Clock network (table 9). The free-running tree has 1,422 buffers and
  takes 24.3 mW; the 754 gates' trees have 3,169 buffers and take 10.7 mW.

The RTL change
--------------

Each group of table 7 that changes in few cycles and has an enable built
from registers got a clock gate through ``rdo_clock_gate``. The enables are
listed in *Umbrine-RDO specification*, section Clock gating; each is high in
every cycle in which release 1.3's code could load the group. Left on the
free-running clock: the north port registers (their enable would be
``col_valid``, 4.1 ns into the cycle), groups that change in most cycles,
single-bit valids and pulses, the arrival registers of signals from the
quads, and the lane's free list ends. Gated with enables that cover every
load, the free list tail gave wrong records in the sign-off simulator's
16-bank workload and full runs, and the head in 15 of 20 runs of the 8-bank
bench, while every run matched release 1.3 in the project's simulator. A
monitor built into the sign-off simulator's workload run saw the gated tail
load in exactly the cycles and with the values of its rule, and the records
still went wrong, so the difference lies in when the tail's readers (the
splice address and the macro model, which clocks through a mux) see it. The
cause was not found (review row R52).

Synthesis gives 69,517 cells with 1,016 clock gates (70,229 cells and 754
gates for release 1.3's RTL), and 23,344 registers in both.

Function held
-------------

- ``make port-compare`` runs the twelve bench runs of ``design.json`` on
  release 1.3's RTL and on this one in the project's simulator and compares
  every output port at every clock edge: all twelve are the same. Its bad
  cases fail as they must: a close register gate enabled one cycle late
  differs at the ports in every run, and mutant 93 (below) fails the SRAM pin
  check that runs beside the trace.
- Sign-off's bench, coverage and mutants (``signoff run --only
  lock,design,bench,coverage,mutants``): bench 16 of 16 items, coverage
  passes, mutants 28 of 30 caught and 19 of the 20 in control with one
  equivalent. The draw follows the RTL, so it differs from release 1.3's
  (survivors 13, 16, 21 and 30 there). Survivors now are 13 and 21 (as
  before) and 93, bank 12's BIST read enable copy stuck at 1. That mutant
  makes BIST writes read as well, which the macro model answers with the
  written word and the comparator never checks. The SRAM pin check of the
  port comparison (no port written and read in one access) catches it.
- The 8-bank bench passes 20 of 20 runs. ``make xcheck`` passes on the RTL.
- ``make model`` passes (five models, no error found, 6 minutes), since the
  change touches registers of the link chase and the frees.

Review
------

The change was reviewed from the requirements and the changed sections
alone. Rows R49 to R59 of *Umbrine-RDO design review* give each finding, its
check against the RTL and its run. None needed an RTL change. The text now
gives every enable as an expression, the BIST engine's two-cycle margins and
the real reason for the north port registers. Row R52, the free list ends,
stays open.

The first layout
----------------

Release 1.3's flow unchanged (``make final``) took the gated RTL to GDS in 7
minutes. Sign-off's slack, clocks, electrical and power checks on it (``signoff
run --only ...``) passed: setup +0.150 ns, hold +0.100 ns, skew 0.428 ns,
insertion 2.393 ns, 188.48 mW at peak, 36.74 mW in the clock network. It
missed one goal, 98,151 placed cells against 96,000 (95,690 in release 1.3).
``make causes`` against release 1.3 showed where the cells came from:

=======================================  ========  ========
cause                                    1.3       first 1.4
=======================================  ========  ========
clock gates                              756       1,016
clock network                            4,614     5,039
synthesis                                42,030    41,034
repair: load slew, fanout, capacitance   8,995     11,070
repair: setup (rebuffer)                 6,766     6,285
repair: hold                             5,485     6,508
of which on scan shift paths             1,358     1,938
=======================================  ========  ========

Most of the design repair growth lies on the reset and scan enable trees
(5,859 buffers against 4,516), which timing repair had thinned in release 1.3
where setup was tighter. The hold cells on shift paths are the new gates'
cause: a chain stitched by place crosses from one clock leaf to another at
most of its 23,000 shifts, and behind 1,016 gates the leaves' arrivals spread
by up to 0.43 ns.

Scan chains reordered by clock leaf
-----------------------------------

``flow/scan_reorder.tcl`` runs after the tree is built, before timing
repair. Each chain keeps its flops, its first and last flop, its lockup latch
and its synchronizer stages; its other flops on ``clk`` are walked leaf by
leaf (nearest leaf next, then nearest flop within it), the scan inputs are
relinked, repeaters left without loads are removed, and the chain listing is
written again in the new order. Shifts within one leaf went from 5,815 to
18,686. On a trial build (``build/exp14a``) placed cells fell from 98,151 to
94,763 (repair buffers 17,587 to 14,419, hold delay cells 1,971 to 1,814),
power stayed at 188.56 mW, sign-off's slack, electrical and power checks
passed, and ``make scan-shift`` passed on all 16 chains in the new order.

The kit's extra DRC rules on release 1.3
----------------------------------------

``signoff run signoff/rdo_extra.toml --only drc`` started at the beginning of
the session on whole run 13's layout (a checkout of ``765779c``) and ran alone
for 2 h 36 min, beside simulations only. The layout of the gated RTL, a
sign-off check and CI then ran beside it, each with the highest OOM score so
that the kernel would stop them first.
The well, front-end and back-end decks found no marker again. The last deck
(the kit's ``sg13g2_maximal.drc``, flat, on one core) grew to 9.6 GB and held
there, so memory was not the limit, and sign-off stopped it after 180
minutes::

    ERROR drc          2 of 3 items passed, 11135 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

Release 1.1's extra rules, run as six decks side by side, took 5.4 hours of
one core in all, so the single deck needs about that long. ``rdo_extra.toml``
now sets ``patience = 6`` (360 minutes). The item stays open with this cause
for release 1.3: its next run needs six hours alone.

Power by class and unit
-----------------------

From ``runs/causes_1_4.rst`` (tables 6 and 6b), in mW at peak over the
sustained window:

==============  ======  ======
class              1.3     1.4
==============  ======  ======
clock tree       35.03   32.95
clock gates       2.72    3.73
registers        74.53   55.53
SRAMs            81.44   81.42
logic             6.40    6.78
repair buffers    6.57    6.05
hold cells        2.03    2.11
total           208.71  188.56
==============  ======  ======

========================  ======  ======
unit                         1.3     1.4
========================  ======  ======
banks                     133.09  121.28
output buffers              3.08    2.37
column ports               13.62   13.41
quad merges                 1.81    1.83
tag stores                  3.46    2.84
trigger                     3.28    1.00
drain                       1.51    0.32
framer                      1.58    1.11
register file               1.78    1.47
root merge and the rest     1.79    1.69
top (clock tree, repair)   43.70   41.23
total                     208.71  188.56
========================  ======  ======

The register clock pins gave 19.0 mW and the free-running tree 4.2 mW; the
gates' own trees take 2.1 mW more and the 260 new gates 1.0 mW.

Whole run 14
------------

``make signoff`` with ``--record`` on a clean checkout of ``afbb68a`` (the
flow with the scan reorder, the power goal at 200 mW, ``tb/pending`` empty),
50 minutes beside CI. Its DEF equals the trial build's byte for byte::

    PASS  goals        8 of 8 items passed, 0 s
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

==================================  ============  ============  =============
Figure                              1.3 (run 13)  1.4 (run 14)  bar
==================================  ============  ============  =============
setup, every mode, slow corner      +0.126 ns     +0.157 ns     +0.10 ns
hold, fast corner                   +0.084 ns     +0.091 ns     +0.05 ns
skew over all sinks, slow           0.476 ns      0.467 ns      0.50 ns
skew over all sinks, fast           0.291 ns      0.276 ns      0.50 ns
insertion delay, slow               2.510 ns      2.692 ns      2.70 ns
registers alone, slow               0.361 ns      0.431 ns      0.25 ns (aim)
worst supply segment                0.346         0.281         0.38
static IR drop, at 1.25 times peak  1.052%        0.993%        2%
placed standard cells               95,690        94,763        96,000
peak power                          208.71 mW     188.56 mW     200 mW
clock network power                 37.75 mW      36.68 mW      41 mW
coverage, lines and branches        99.8%, 99.1%  99.8%, 99.0%  90%
mutants, all and control            26/30, 20/20  28/30, 19/20  85%, 70%
==================================  ============  ============  =============

The insertion delay meets release 1.1's bar by 8 ps: the gated trees sit one
gate and one buffer deeper than the free-running leaves they replace. The
registers alone spread 0.431 ns, further from the aim of 0.25 ns than release
1.3's 0.361; the latest are the trigger's gated maps in the control column
(``u_trigger.lost_bits`` at 2.692 ns), the earliest the SRAM clock pins and
the bank registers on the free-running tree. Sign-off's RTL check notes that
16 of 76,163 compare points (bits of the register file's counter sums 3 to 7,
whose gates open on a reset term) rest on 20,000 random cycles; the project's
equivalence check (``make equivalence``) proves the whole netlist.

Release run
-----------

``signoff run signoff/rdo.toml --release -j 8 --out build/signoff/release`` on
the same checkout at ``2f5be05`` (whole run 14's record committed), 36
minutes::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rdo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal whole run 14's. Over 10,000 cells a release leaves the
kit's extra DRC rules out, as its drc item notes.

Views, pins and outline
-----------------------

On the checkout of whole run 14, ``make views``, ``make views-check``,
``make abstract-pins`` and ``make pin-orders`` ended::

    VIEWS COMPARE PASS: 24 figures within 0.01 ns, 741 pin shapes equal
    SDC READ PASS: build/rdo/views/sdc/rdo_top_func.sdc
    PIN COMPARE PASS: outline, every pin's direction, use, layers and shapes equal
    PIN ORDERS PASS

Each corner's timing view is written in a session of its own. The pin tables
under ``doc/pins`` differ from release 1.3's only in the DEF checksum line
(SHA-256 ``8a9235d16a15``).

Release 1.3 from its own commit
-------------------------------

``make final`` on a clean checkout of ``765779c`` with an empty build folder
rebuilt release 1.3's DEF equal byte for byte to whole run 13's (MD5
``efff835922fb``).

Attempts
--------

======================================  =========================================================
Attempt                                 Outcome
======================================  =========================================================
Free list ends gated (lane)             every run matched release 1.3 in the project's simulator;
                                        the sign-off simulator's workload and full runs gave
                                        wrong records; ungated
Free list head alone gated              sign-off bench passed, 15 of 20 runs of the 8-bank bench
                                        failed; ungated
Free list tail alone gated, or behind   tail alone failed as the pair did; behind an open gate
a gate held open                        it passed
First layout, release 1.3's flow        SIGNOFF checks passed, 188.48 mW, but 98,151 placed cells
Scan chains reordered by clock leaf     94,763 placed cells, 188.56 mW; released as whole run 14
======================================  =========================================================

The write address copy of port A (``a_write_addr``) is gated with ``a_read``,
whose duty is 0.5. Its gate and leaf buffer cost 0.43 mW against the 0.03 mW
that the flip-flops gave back (table 9 of ``runs/gating_1_4.rst``). This
showed in the first layout's tables; the gate was left in, so that the RTL
stayed the one that its checks and review had passed, and its removal is left
for a later release.

Not run
-------

- The kit's extra DRC rules on release 1.4's layout: the single deck needs
  about six hours alone, more than was left once whole run 14 had ended.
- The kit's extra DRC rules on release 1.3's layout did not finish (above).
- The 8-bank build is simulated, not laid out, as before.

CI
--

``.ci/run`` with an empty HOME on clean clones passed all 16 steps: of
``47d6acd`` (the scan reorder and the goals in place) in 29 minutes, and of
``02ab8cf`` in 23 minutes. Later commits change documents only.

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

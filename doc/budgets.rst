Umbrine-RDO budgets
===================

The block runs at 160 MHz (6.25 ns) with 190 ps of setup and 50 ps of hold
uncertainty and a 5% derate, early and late, on every cell and net. Its margins
follow from that clock, the kit's Liberty and LEF, and the sustained workload
(every column bus at one hit per two cycles, one trigger in ten accepted). Every
figure here is computed from those sources, and none is measured yet.
Figures that rest on a typical-only model or on a count from the plan are
marked as estimates. The measured figures will come from sign-off and the run
records in ``runs/``.

Register timing is that of ``sg13g2_sdfrbpq_1``, since every flip-flop is a
scan flip-flop. In the slow Liberty (1.08 V, 125 C) at a clock slew of 0.15 ns
its clock-to-output is 0.39 ns into 10 fF (0.36 ns into 5 fF), and its setup is
0.32 ns at a data slew of 0.1 ns. The non-scan ``sg13g2_dfrbpq_1`` would give
0.35 ns and 0.20 ns. In the fast Liberty (1.32 V, -40 C) at a clock slew of
0.1 ns the clock-to-output is 0.16 ns into 5 fF and the hold is -0.09 ns.

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers. The
time left inside the block for wire and buffers is (T - 0.19 - d - setup) / 1.05
at an input and (T - 0.19 - d) / 1.05 - 0.39 ns at an output, where T is the
period of the port's clock and d the external delay of the specification's
limits.

============================== ======= ======== ========= ==========
Ports                          T (ns)  d (ns)   in (ns)   out (ns)
============================== ======= ======== ========= ==========
north, ``col_*`` and ``tag_*`` 6.25    4.1      1.56      1.48
west, ``trg_*``                6.25    2.5      3.09      3.00
west, ``apb_*`` (``pclk``)     25.0    12.0     11.90     11.81
south, ``ro_*``                6.25    2.8      2.80      2.71
scan ports, shift and capture  25.0    5.0      18.56     18.48
============================== ======= ======== ========= ==========

The north edge is the tight one. Its 512 inputs and 23 outputs must have their
port registers close to their pins, with no logic between, as the
specification's column port already does. Hold at the ports needs nothing,
because the minimum external delay is zero. At an input the register's fast
hold (-0.09 ns) lies below the 50 ps hold uncertainty, and at an output the
fast clock-to-output (0.15 ns after the early derate) exceeds it.

SRAM read to capture
--------------------

Read data of both macros is captured in a register at the pins, and nothing
else shares that cycle. The clock-to-output below is read from the macros'
Liberty at a clock slew of 0.15 ns (0.1 ns at the fast corner) and a 5 fF load.
The remainder is 6.25 - 0.19 - 1.05 x clock-to-output - setup, with the
register's setup of 0.32 ns (0.13 ns at the fast corner), before any gain from
an early macro clock of e.

============================ =========== ============ ========== ==========
Macro, corner                clock to    derated      remainder  with e =
                             output (ns) (ns)         (ns)       0.5 ns
============================ =========== ============ ========== ==========
two-port 256x32, slow        5.32        5.59         0.15       0.65
single-port 64x64, slow      5.22        5.48         0.26       0.76
two-port 256x32, fast        1.94        2.03         3.90
single-port 64x64, fast      1.91        2.01         3.93
============================ =========== ============ ========== ==========

The read moves from 5.27 ns at a 0.008 ns clock slew to 5.44 ns at 0.6 ns, so
the macro clock's slew must stay near 0.15 ns. The 5% derate on the part of the
clock tree that the macro and its capture register do not share also comes out
of the remainder, about 0.1 ns for each nanosecond of unshared tree. At the fast
corner the capture register's hold is met by about 1.6 ns even with the early
macro clock.

SRAM input hold
---------------

Address, data and mask are launched from registers in the bank channel. Their
hold at the macro is large at the slow corner and much smaller at the fast one,
and setup is no concern (address, data and mask setup is -0.8 to -0.9 ns at the
slow corner, the enables' at most 0.37 ns). The table gives the worse of the two
macros at a 0.15 ns clock slew and a 0.06 ns data slew (slow), and at 0.1 ns and
0.04 ns (fast). A net needs an early path delay, beyond the register's
clock-to-output, of (hold + 0.05 - e) / 0.95 - clock-to-output.

================= ======== ===================== ===================
Pins              corner   hold (ns)             delay needed (ns)
                                                 at e = 0, 0.3, 0.5
================= ======== ===================== ===================
data, mask        slow     1.05                  0.79, 0.48, 0.27
address           slow     0.93                  0.67, 0.36, 0.15
enables           slow     0.50                  0.21, 0, 0
data, mask        fast     0.40                  0.32, 0.16, 0.05
address           fast     0.39                  0.31, 0.15, 0.04
enables           fast     0.24                  0.14, 0, 0
================= ======== ===================== ===================

An offset made of buffers shrinks at the fast corner about as the kit's buffers
do (``sg13g2_buf_1`` takes 0.11 ns slow and 0.06 ns fast), so the fast rows
assume half the slow offset (0, 0.15 and 0.25 ns). The slow corner therefore
binds, as the review found. At e = 0.5 ns one ``sg13g2_dlygate4sd1_1`` (0.22 to
0.25 ns slow, 0.10 to 0.11 ns fast) and its wire cover a data or mask net. Note
that the skew limit of 0.6 ns spans all sinks, macros included, so an offset of
0.5 ns leaves 0.1 ns for registers that arrive later than the mean. Each figure
of this section is taken from the Liberty at one slew and is checked at the
first clock tree.

Throughput
----------

================ ============================================== ============
Budget           Derivation                                     Result
================ ============================================== ============
port A           one link read and one masked write a hit,      full
                 at 0.5 hits a cycle
port B           every stored hit is walked once (0.5 reads a   0.51 of one
                 cycle) plus one splice write per freed event,  access a
                 at one trigger in 160 cycles                   cycle
walks            one walk chases one cell per two cycles, so    1.0 cells a
                 three walks (one readout, two frees)           cycle
readout          16 x 0.5 hits x 1/10 accepted = 0.8 hit words, 0.80 of one
                 plus a header and a trailer per accepted       word a
                 trigger (0.00125 a cycle at one trigger in     cycle
                 160 cycles)
credit loop      8 credits at 0.5 words a cycle keep the bus    loops up to
                 busy while the loop is within 8 / 0.5 cycles   16 cycles
initialization   one link write per cell                        256 cycles
================ ============================================== ============

Port A has no margin at the sustained rate, so bursts at one word a cycle wait
in the 8-word input buffer, and the credits hold the sender back rather than
drop words. The sustained figure of the specification's limits (8,000 hits per
1,000 cycles) is exactly 16 buses at 0.5. With one bus disabled in release 1.2
the other fifteen give 7,500 (15 at 0.5), the goal for that case in the 16-bank
build. A disabled bus stores no hit, so it takes no port A cycle and leaves its
walks no new cell to read. A single walk could serve only the sustained rate
itself, which is why port B runs three. The block's own part of the credit
loop, from a word at the pin register to its credit at the pin register when
the buffer is empty, is 7 cycles: pin register, forwarding register, buffer
write, the lane's credit return, and in the column port the register where
that return arrives, the owed count that pays it, and the credit register. The
matrix may therefore take at most 9 cycles from a credit pulse at our pin to
the next word at our pin. The sustained figure assumes
accepts spread evenly. Accepts that come in runs wait for the output with
their cells held, and a bank that runs out of cells drops hits
(``CNT_HIT_NO_CELL``). In the 8-bank build each
bank serves two buses at half the rate, so the loads of a bank stay as above
and the block sustains half the ingest (4,000 hits per 1,000 cycles). With one
bus disabled that build has no target of its own.

Supply
------

Static drop is linear in current, so 2% at 1.25 times peak power is 1.6% at
peak, the figure in the specification's limits. Sign-off judges the drop at the
typical corner as a share of its supply, so we count it from the nominal
1.2 V: 19.2 mV on each of VDD and VSS (17.3 mV if counted from 1.08 V).

The electromigration limit is 0.7 x 0.6 = 0.42 of the technology LEF's
``DCCURRENTDENSITY AVERAGE``, at peak power. The cut layers' values are read as
a current per cut, for the reason that the floorplan's power grid section gives.

============ ============== ================ ====================
Layer        LEF limit      0.42 of it       at minimum width
============ ============== ================ ====================
Metal1       1 mA/um        0.42 mA/um       0.185 mA (0.44 um)
Metal5       2 mA/um        0.84 mA/um       0.17 mA (0.20 um)
TopMetal1    15 mA/um       6.3 mA/um        10.3 mA (1.64 um)
TopMetal2    16 mA/um       6.72 mA/um       13.4 mA (2.0 um)
Via1 to Via4 0.4 mA a cut   0.168 mA a cut
TopVia1      1.4 mA a cut   0.588 mA a cut
TopVia2      10 mA a cut    4.2 mA a cut
============ ============== ================ ====================

Sign-off reports the current of every grid segment but does not judge it, so
these limits are held by a check of the project's own (``make em``). As an
example, each 100 mW of peak power is 83 mA at 1.2 V, or 16.7 mA at each of the
five VDD taps if they share it evenly, which takes 2.5 um of TopMetal2 and 4
TopVia2 cuts at each tap.

The macros' part of the peak power is an estimate from the typical Liberty. A
bank store spends 26.0 pJ on a read and 33.4 pJ on a write, so one hit per two
cycles on port A (4.75 mW) and 0.5 reads a cycle on port B (2.08 mW) give
6.8 mW, or 110 mW for all 16. The tag stores add under 1 mW. One bank store's
5.7 mA on VDD needs at least 34 Via4 cuts from its supply pins to the Metal5
straps. The power of the logic comes only from the workload run on the final
netlist.

Scan
----

The routed block holds 23,472 scan flip-flops in 16 chains of 1,467
(*Umbrine-RDO integration notes*, Scan test). At 40 MHz one load takes
1,467 x 25 ns = 36.7 us, and the unload of one pattern overlaps the load of the
next. Chain 0 starts with the 71 ``pclk`` flip-flops ahead of its lockup latch,
so it passes from ``pclk`` to ``clk`` once. The stitch step writes the chains
to ``build/rdo/scan_chains.txt``, and ``make scan-shift`` shifts through every
one of them on the routed netlist.

Reset lengths
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Minimum low
     - Why it suffices
   * - ``rst_n``
     - 2 ``clk`` cycles (12.5 ns)
     - Every core register with a reset clears asynchronously, so no clock
       edge is needed inside the pulse. The constraints bound the reset's
       delay to every clear pin by one period, so each pin is low for at least
       6.25 ns, against a minimum pulse width of 0.18 to 0.85 ns in the slow
       Liberty. The release reaches every pin before the synchronizer releases
       the logic at the second edge. The SRAMs hold no state that matters,
       because the initialization rewrites every link. The APB side's own view
       of the core reset is cleared by any pulse and held for two ``pclk``
       edges after ``rst_n`` rises, so a pulse shorter than one ``pclk``
       period is still seen. The column senders and the decoder's count, which
       ``rst_n`` also resets, get two clock edges in reset.
   * - ``presetn``
     - 2 ``pclk`` cycles (50 ns)
     - The APB slave's registers clear asynchronously in the same way, and the
       reset's delay is bounded by a quarter of the ``pclk`` period. The
       crossing's data registers have no reset and change only while the
       handshake is idle, so the core never samples data that the reset
       changed.

Scan chain ends and the X check on the routed netlist
=====================================================

The four-state bench ``scripts/xcheck.sv`` checks after reset that no control
output of the block is unknown. On the RTL ``scan_out`` is a constant, so the
check said nothing about the chains. ``make xcheck-final`` now runs the same
bench on the routed netlist ``6_final.v`` with the kit's cell and SRAM models,
starting from x and without timing (``-nospecify``). On the layout of commit
01abc20 it failed at every check from the first one in reset to the end of the
run, 773 errors in all and 144 of them in reset. The bench prints ``scan_out``
from bit 15 down, so the unknown bit is ``scan_out[15]``::

    ERROR: .../scripts/xcheck.sv:70: scan_out is x000000000000000 in reset
           Time: 100000  Scope: rdo_xcheck
    ERROR: .../scripts/xcheck.sv:70: scan_out is x000000000000000 in reset
           Time: 106250  Scope: rdo_xcheck
    ...
    XCHECK done: 2 tags, 18 frame words, STATUS 00000001
    XCHECK FAIL: see build/dft/xcheck_final/xcheck.log

Cause
-----

The stitch sorts each chain by clock and then follows a serpentine walk, and
the chain ended on whichever flop the walk reached last. Chain 15 ended on
``g_bank[15].u_obuf.g_entry[7].value[10]``, an output-buffer data register
without reset. Its ``RESET_B`` is held by a tie cell, so it starts at x, and
the run never loads it. The other 15
chains happened to end on flops whose ``RESET_B`` comes from
``u_core_reset_sync.u_bypass``.

Fix
---

``flow/scan_stitch.tcl`` now traces each flop's ``RESET_B`` back to the
reset ports ``rst_n`` and ``presetn``. The trace passes buffers, delay cells
and inverters (counting the inversions), the kit muxes of the reset bypass
(both inputs must be reset) and flops that the ports clear, such as the
synchronizer's second stage. A tie cell or any other driver means no reset.
When a chain's last flop is not cleared, the chain ends instead on the last
flop of its walk on the same clock that is cleared and is no synchronizer
first stage. Only that flop's links change, so the chain lengths and the
lockup latch stay as they were, and the stitch stops with an error when a
chain has no such flop.

On this placement one chain changed. Chain 15 now ends on
``g_bank[15].u_obuf.write_ptr[1]``, which stood at position 1437 (of 0 to 1453)::

    scan: 23265 flops in 16 chains of 1454 to 1455, 1773 in the control column, 1 lockup latches,
    756 clock gates on scan_en, 0 tie cells removed, 1 chain ends moved onto flops that reset clears

In the routed netlist the ``RESET_B`` of all 16 chain ends traces back
through buffers to ``u_core_reset_sync.u_bypass``. The X check then passes
with no error::

    XCHECK done: 2 tags, 18 frame words, STATUS 00000001
    XCHECK PASS

``make xcheck-final-bad`` copies the netlist with the port buffer of
``scan_out[0]`` reading the last flop of chain 0 whose ``RESET_B`` is tied
(``tests/dft/end_without_reset.py``), and expects that bit alone unknown in
reset. It finds 773 errors, as before the fix::

    end_without_reset: scan_out[0] reads g_bank[0].u_obuf.g_entry[5].value[27]$_DFF_P_ in place of
    g_bank[0].u_obuf.write_ptr[2]$_DFF_PN0_
    ERROR: .../scripts/xcheck.sv:70: scan_out is 000000000000000x in reset
    ERROR: .../scripts/xcheck.sv:70: scan_out is 000000000000000x in reset
    xcheck-final-bad: scan_out[0] unknown in reset

The check is an own check of CI and of ``make signoff`` under the key
``xcheck_final``.

Checks
------

The layout before the fix is that of commit 01abc20, rebuilt with the old
stitch script for the slack run. The fixed layout is from commit 6cc32f6.

==================================  ============================  ===============================
Check                               before                        fixed
==================================  ============================  ===============================
``make xcheck-final``               fails, ``scan_out[15]`` x     passes, no error
``make xcheck-final-bad``           bits 15 and 0 x               ``scan_out[0]`` x, 773 errors
``make check``                      not run                       passes, chains of 1454 to 1455
``make scan-shift``, placed         not run                       passes
``make scan-shift``, routed         not run                       passes
``make scan-shift-bad``             not run                       both broken chains found
``make xcheck``                     not run                       passes
``make xcheck-bad``                 not run                       unknown outputs found
``make equivalence``, routed        not run                       equivalent
sign-off structure                  not run                       passes, 7 items
sign-off crossings                  not run                       passes, 9 items
sign-off equiv                      not run                       passes, 6 items
sign-off slack, setup (ns)          +0.135                        -0.066 (2 endpoints, -0.096)
sign-off slack, hold (ns)           +0.081                        +0.097
route ECO worst setup (ns)          -0.05                         +0.01
clock skew, slow, all sinks (ns)    0.555                         0.555
==================================  ============================  ===============================

Timing
------

The fixed layout misses setup at sign-off. The worst path is in mode func at
the slow corner, from the port ``col_tag[92]`` to
``g_col[15].u_col_port.port_tag[2]``. Its input cell ``input34607`` is a
``sg13g2_dlygate4sd3_1`` that drives 131.7 fF at 0.84 ns slew in 1.19 ns,
where the layout before the fix has a ``sg13g2_buf_1``::

    FAIL  slack        56 of 57 items passed, 505 s
            fail setup/func/slow_1p08V_125C: -0.066444 ns (at least 0), col_tag[92] to
            g_col[15].u_col_port.port_tag[2]$_DFF_PN0_/D; 2 of 50539 endpoints miss, by 0.09567 ns in all

The flow is repeatable: with the old stitch script it gave the same chain
listing as the layout it started from and the same sign-off slack as the
whole run 4. With the fix, ``3_place.def`` has the same components at the
same places, and the clock tree has the same 4,956 cells and the same skew.
The two layouts part at global routing, where only the four links of chain
15 differ. The total global wire length rose from 10,278,628 to 10,376,362 um
and the repair after global routing grew from 831 and 74 buffers and 1,491
hold buffers to 1,107 and 1,583 buffers and 1,900 hold buffers, 2,815 more
cells in the routed netlist. A first version of the fix moved the flop
nearest the old end (``write_ptr[0]``, position 1436). It passed the same
checks and missed setup by 0.071 ns, on a path in bank 15 padded with four
hold delay cells. Both misses lie on paths that the stitch does not touch.
The setup miss stays open.

Left unchecked: the whole sign-off run and the sign-off checks other than
structure, crossings, equiv and slack on the fixed layout, and ``make early``.

Regions lifted after global placement
=====================================

With open rows beside the regions, the first placement completed, but far from
timing (bank placeholder as in *Placement regions are fences*)::

    wns_ns -10.213
    tns_ns -53058.519

The worst path ran from ``test_mode`` through the reset synchronizer's bypass
to the clear pins of every flip-flop, and the worst register path from the BIST
controller's broadcast to the BIST pins of a bank store in quad 2::

    Startpoint: test_mode (input port)
    Endpoint: g_col[13].u_col_port.word_hit[11]$_DFF_PN0_ (recovery check against rising-edge clock clk)
         1    0.053    0.106    0.232   10.851 ^ load_slew51855/X (sg13g2_buf_4)
         1    0.056    0.063    0.187   11.038 ^ load_slew51856/X (sg13g2_buf_8)
    ...
    Startpoint: u_bist.bist_check$_DFF_PN0_
    Endpoint: g_bank[8].u_bank.u_store.u_macro
                                    -3.560   slack (VIOLATED)

Both nets reach thousands of pins inside the regions, where no repair buffer
may stand, so repair built chains of 60 and more buffers that wound through the
open rows between them.

Fix
---

The regions now steer only global placement. ``flow/lift_regions.tcl`` removes
them once global placement is done, together with the buffers of the
timing-driven passes, and puts the port buffers back. Repair then buffers each
net beside its loads, and detailed placement moves cells only a little, so each
unit stays where its region put it. A setup repair (margin 0.05 ns) follows the
design repair, ahead of detailed placement (``flow/place_repair.tcl``).

In the flow constraints ``test_mode`` is now bounded like the resets
(``set_max_delay 6.25``, no hold), since it is static through a test and
selects the reset bypass, and ``scan_en`` gets four periods for setup, since it
changes only between cycles of the 25 ns tester clock. The sign-off modes hold
both by case analysis.

=========================  ===========  ===========  ============
Slow corner, placed        before       lifted       and scan_en
=========================  ===========  ===========  ============
WNS (ns)                   -10.213      -0.631       0.050
TNS (ns)                   -53059       -50.2        0.000
worst group                asynchronous clk          clk
=========================  ===========  ===========  ============

The remaining paths after lifting were ``scan_en`` to the scan enables of
quad 1 and 2 and the placeholder bank's own input logic. The BIST broadcast
met timing once its buffers stood by their loads, but it still crosses the whole
die in one cycle (see the first run with the bank RTL).

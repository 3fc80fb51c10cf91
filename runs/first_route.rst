First routed block and first whole sign-off run
===============================================

The clock tree, routing and fill stages were hooked into the flow (commit
``0142530``) and the block went from synthesis to GDS in under five minutes on
eight threads: clock tree 85 s, global route 20 s, detailed route 29 s with no
router violation, GDS merge 22 s. Global routing left no edge short of tracks
(4,736 gcell edges over the adjusted capacity, all with free tracks). A whole
``signoff run signoff/rdo.toml`` on that GDS took 80 minutes and ended::

    SIGNOFF FAIL rdo (not signed off): 22 passed; failed: equiv, rtl, structure,
    crossings, slack, electrical, record; open: mutants

Placement, macros, grid, routing, antenna, power, IR drop (1.13% at 162.8 mW,
limit 1.6%), clocks, sdc, constrained, exceptions, gatesim, coverage (99.8% of
lines, 98.9% of branches), DRC and LVS passed on this first layout.

What failed, and why
--------------------

``structure`` and ``equiv``
    The configuration did not yet say that scan is joined after placement
    (``[[inserted]]``), that the lockup latch is one, and that the APB slave
    reads neither ``apb_penable`` nor the byte address nor write data above
    bit 0 (34 inputs). The ``rtl`` check compared the scan muxes as logic
    and took 4,792 s of the run for the same reason.

``crossings``
    No ``[[crossing]]`` was listed, and the raw ``rst_n`` reached all 10,853
    core clear pins in functional mode::

        fail unlisted/func: 14924 crossings with no [[crossing]] entry: presetn
        (asynchronous) to u_apb_reset_sync.stage2 (pclk), rst_n (asynchronous) to
        u_apb.u_core_view.stage2 (pclk), rst_n (asynchronous) to u_trigger.trg_refused (clk)

    Synthesis had built the reset synchronizer's test bypass
    (``test_mode ? rst_n : stage2``) with its consensus term
    ``stage2 & rst_n``, so ``rst_n`` stayed on the path with ``test_mode``
    held low. The bypass is now an instantiated kit mux (commit ``d93c921``).

``slack``
    Setup missed at the slow corner on a BIST compare, where a weak driver
    was left on a 104 fF wire (1.88 ns slew)::

        fail setup/func/slow_1p08V_125C: -0.33298 ns, g_bank[14].u_bank.port_b_d2$_DFF_PN0_/Q
        to g_bank[14].u_bank.bist_fail$_DFFE_PN0P_/D; 2 of 50539 endpoints miss

    and hold missed in shift and capture on the register crossing, which the
    test-mode constraints timed as a same-clock path between two trees built
    apart (0.67 ns and 2.1 ns of latency)::

        fail hold/shift/slow_1p08V_125C: -0.79513 ns, u_apb.xfer_wdata[0]$_DFF_P_/Q
        to u_regs.enable$_DFF_PN0_/D; 20 of 50536 endpoints miss

    The shift and capture constraints now bound the crossing registers like
    the functional ones (one core period, no hold check), and the lockup
    latch's path stays timed.

``electrical``
    Seven flip-flop outputs of bank 15 drove 321 to 323 fF against the 300 fF
    limit, and ``scan_in[0]`` met its first flip-flop with no buffer. Repair
    now keeps 20% of the capacitance and slew limits in hand, and the scan
    stitch puts a buffer behind each ``scan_in``.

``record``
    ``runs/signoff.csv`` had no row yet.

A second flow run with the RTL change moved the SRAM columns by 0.96 um, as
the control column follows its area. The router then left 349 cut-spacing and
cut-short markers on TopVia1 where an SRAM's edge lay under a 10 um TopMetal1
strap, so that the SRAM grid's via arrays overlapped the rails' stacks beside
it. A control column fixed at 240 um moved the fault to another quad (378
markers). The SRAM columns are now placed with every macro edge clear of the
straps by a micron (``flow/macro_place.tcl``), and the core size is held at
4015.20 x 1341.90 um; the router then ended with no marker.

Before and after
----------------

==================================  ==================  =========================
Item                                first routed run    whole run 4 (29194df)
==================================  ==================  =========================
setup, worst mode and corner (ns)   -0.333              +0.135
hold, worst mode and corner (ns)    -0.795              +0.081
pins over capacitance limit         7                   0
crossings unlisted                  14,924              0
router markers                      0                   0
==================================  ==================  =========================

Not checked in this run: the project's own electromigration, clock, scan
shift and equivalence scripts. They ran on the later whole runs
(``signoff_run.rst``); the EM script, run afterwards on this run's ``ir/``
folder, gave 0.199 of the LEF's limit.

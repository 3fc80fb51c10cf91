Whole sign-off runs
===================

Each run is ``make signoff`` (``SIGNOFF_ARGS=--record``) from the commit
named: the flow from synthesis to GDS, then ``signoff run signoff/rdo.toml``
in all three modes at the slow, typical and fast corners, then the project's
own checks. The first whole run, before these, is in ``first_route.rst``.

Runs before run 2
-----------------

Three layouts were judged by ``--only`` runs (``-D build=build/rdo_next``)
between the first whole run and run 2. With the SRAM columns clear of the
straps and 20% repair margins, slack passed in every mode and one pin was over
its limit (``g_bank[14].u_bank.out_word[14]`` at 301.7 fF). A 30% capacitance
margin changed nothing for that kind of pin (301.0 fF) and lost 0.59 ns of
setup (167 endpoints, -8.803 ns in all), so the margin went back to 20%. The
first ECO on extracted wires, with 5% margins, left setup +0.068 ns and hold
+0.060 ns and still one pin at 301.8 fF: the flow extracts at nominal RC, and
sign-off's slow corner has 12% more capacitance, so the ECO margins went to
15%.

Run 2, commit 16f6533
---------------------

::

    SIGNOFF OPEN rdo (not signed off): 28 passed; open: mutants
    fail all: 83.333 % (at least 85), 25 of 30 caught
    note: survivor 14 (all): rtl/rdo_reset_sync.v:25: u_apb.u_core_view.test_mode stuck at 0
      at pin S of u_apb_reset_sync.u_bypass

Every other check passed: worst setup +0.008 ns (an SRAM read into
``g_bank[12].u_bank.b_q[6]`` at the slow corner), worst hold +0.093 ns, IR
drop 1.12% at 162.6 mW. The reset-bypass mux had brought in a mutant that no
run saw, since no test drove ``test_mode``; ``test=reset`` now times the first
APB transfer after ``presetn`` with and without the bypass (commit 108cf43,
26 of 30 again). Of the own checks the scan shift, the X check and the
equivalence check passed. The routed clock report failed::

    clock slow clk: 23281 sinks (72 macro pins), 4921 tree cells
      mean 2.352 ns, skew 0.960 ns (limit 0.60), insertion delay 2.794 ns (limit 3.00)

By tap, the registers' mean arrival was 1.91 ns (control column), 2.71, 2.45,
2.15 and 2.24 ns (quads 0 to 3), each tap's own spread 0.15 to 0.25 ns: the
trunk was not balanced between taps. ``flow/cts.tcl`` now puts buffers in
front of each early tap (commit dc0bdba). The EM script stopped on a TopVia2
array at the east edge whose node lay 2.1 um off its cuts; it now matches up
to 3 um (commit 29194df).

Run 3, commit dc0bdba (trunk balance)
-------------------------------------

::

    SIGNOFF FAIL rdo (not signed off): 28 passed; failed: electrical
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap57976/X 354.6 fF (at most 300)

The one pin was a buffer that the ECO itself had added, which then took a
long route. The ECO now runs up to three rounds until a repair changes
nothing (commit 1b1cd56). Setup +0.135 ns and hold +0.081 ns. The trunk
balance took the routed skew from 0.960 to 0.744 ns::

    clock slow clk: 23281 sinks (72 macro pins), 4934 tree cells
      mean 2.599 ns, skew 0.744 ns (limit 0.60), insertion delay 2.787 ns (limit 3.00)
      macro clock pins 2.043 to 2.334 ns
      registers alone 2.417 to 2.787 ns, skew 0.370 ns

The registers alone spread 0.370 ns; the rest is the SRAM clocks' lead,
which was set on placement estimates (0.45 ns before the registers' mean,
bounded by the latest register less 0.5 ns) and grew when routing made the
register side 0.18 ns later than the SRAMs. A smaller lead would take the
same amount from the SRAM read paths, which are the worst setup paths of the
block, so this miss stays open in ``signoff/pending`` under ``clock_tree``.

Run 4, commit 29194df
---------------------

::

    SIGNOFF PASS rdo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_sustained_hits_per_kcycle=8000 synth_cells=70054 cell_area_um2=2.3098e+06
      wire_length_um=8.0561e+06 power_mw=162.58 period_ns=6.25 setup_slack_ns=0.13499
      hold_slack_ns=0.080882

The run took 32 minutes, 28 of them in the sign-off command (DRC 29 minutes
into it, in parallel with the rest). It was recorded (``--record``), so
``runs/signoff.csv`` holds its figures. Worst setup is an SRAM read at the
slow corner (+0.135 ns), worst hold +0.081 ns at the fast corner. Sign-off's
own clock figures: register skew 0.350 ns, latency 2.45 ns, port skew
0.169 ns, clock slew 59 ps. Coverage 99.8% of lines and 99.1% of branches,
mutants 26 of 30 and 20 of 20.

IR drop, from the report::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2
    ir_drop_pct 1.1232, ir_drop_mv 13.478 at power_mw 162.58

Electromigration (``make em`` on this run's ``ir/`` and ``layout/final.def``)::

    VDD: 83032 strap segments and vias judged; left out 0 on macro pins, 0 steps at cell pins and 679952 segments of rails and via landings; worst:
      0.188 of the limit, 28.19 mA, TopMetal1 10 um at (3381.72, 6.88)-(3381.72, 18.9)
    VSS: 86962 strap segments and vias judged; left out 0 on macro pins, 0 steps at cell pins and 668354 segments of rails and via landings; worst:
      0.200 of the limit, 29.98 mA, TopMetal1 10 um at (631.72, 6.88)-(631.72, 15.12)
    EM CHECK PASS: every supply segment and via within 0.42 of the LEF limit

The Metal1 rails are not judged, as the specification's limit names straps
and vias. In the first whole run the most loaded rail segment carried
0.37 mA, 0.84 of the LEF's limit for a 0.44 um rail.

The project's checks: the placed clock report passed (0.571 ns), the routed
one stays open at 0.744 ns as in run 3, and the electromigration check, the
scan shift through all 16 chains of the routed netlist, the X check on the
RTL and the equivalence proof of the routed netlist against the RTL passed.

Not checked in these runs: the kit's extra DRC rules (``decks.extra_rules``
is false, as at a release of over 10,000 cells), metal density (no metal
fill is drawn), and the hand-off views that the flow does not write (the
block's LEF and Liberty).

Whole run 5
-----------

``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean checkout of commit
``8cdb1ea``, after the south supply buses, the chain ends on reset flops, the
SRAM clock and tap balance steps in the ECO, the peak power window and the
scan input buffer in the ECO. It took 40 minutes with the flow and ended::

    SIGNOFF PASS rdo: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: synth_cells=70054 die_area_um2=5.4669e+06 core_area_um2=5.388e+06 cell_area_um2=2.3466e+06
      power_mw=216.13 setup_slack_ns=0.030942 hold_slack_ns=0.052403 die_aspect=2.9687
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

The lock check has nothing to compare on a checkout outside the project's
own folder; on the working copy ``--only lock`` passes. Goals: die area
5,466,945 um2 (at most 5,470,000) and aspect 2.969 (2.9 to 3.1). Placement:
104,894 placed cells, 2,346,580 um2 of cells and 1,742,223 um2 of SRAMs,
75.9% of the core. Coverage 99.8% of lines and 99.1% of branches; mutants
26 of 30 (survivors 13, 16, 21 and 30) and 20 of 20. The router, DRC (main
rules) and LVS are clean. Power over the sustained window (4,722 to 20,721
ns) is 216.1 mW, and the IR drop 0.84% (10.1 mV); the drop and EM figures
are in ``ir_em_report.rst``. The clock report on this run's parasitics reads
0.555 ns of skew and 2.916 ns of insertion at the slow corner
(``clock_skew.rst``).

An earlier whole run on commit ``6ec3e10`` did not finish: the machine ran
out of memory while the kit's extra DRC rules ran beside it, and the
sign-off process was stopped after its slack check. That run had already
failed one item, ``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

Timing repair had taken out the buffer that the scan stitch puts behind
``scan_in[0]``. Marking the buffer fixed at the stitch changed placement and
the tree, and that layout missed setup by 0.095 ns and hold by 0.084 ns with
0.788 ns of skew (out folder b9), so it was taken back, and the ECO now puts
such a buffer back on the routed block instead (commit ``8cdb1ea``).

The kit's extra DRC rules ran once with ``signoff/rdo_extra.toml`` on the
layout of commit ``2c319e5`` (before the south buses). Five of the six
extra-rule decks finished with no marker (extra1 to extra5, up to 2 hours
5 minutes each on one core); extra0, the front-end rules (wells, Activ,
pSD and the like), had not finished after 3 hours 35 minutes and was
stopped. The run on the release layout was started and stopped for memory
after a few minutes, so the extra rules have not run on the signed-off
layout, and metal density was not checked (the block carries no fill).

Release run
-----------

``signoff run signoff/rdo.toml --release -j 6`` on the same checkout of
commit ``8cdb1ea``, after whole run 5 had recorded ``runs/signoff.csv``,
took 36 minutes and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rdo: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It left out the kit's extra DRC rules, as a release of over 10,000 cells
does, and listed the same four mutant survivors as whole run 5.

Runs
=====

Placement runs come from ``make place`` and ``make timing`` at the slow corner
with ideal clocks; area there is the standard cell area after detailed
placement. Routed runs are judged by the sign-off command on the routed layout
(every mode, slow and fast corners with extracted parasitics and 5% OCV), and
WNS, TNS and hold are its worst over all modes and corners. Overflow is the
count of gcell edges short of tracks after global routing, and DRC the
router's markers, then the kit's deck's where it ran (router / deck). Area is the standard cell
area and utilization of sign-off's placement check.

=================================  ==========  =========  =========  =========  ========  ========  ===========================
Run                                stage       WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC       area
=================================  ==========  =========  =========  =========  ========  ========  ===========================
fences.rst (1)                     global pl.  none       none       none       none      none      placeholder bank
fences.rst (2)                     global pl.  none       none       none       none      none      placeholder bank
lift_regions.rst                   placed      -10.213    -53059     not read   not read  none      placeholder bank
lift_regions.rst (fixed)           placed      0.050      0.000      not read   not read  none      placeholder bank
supply_taps.rst                    floorplan   none       none       none       none      none      placeholder bank
real_bank.rst                      placed      0.121      0.000      -0.615     0.096     none      3,794,405 um2 with SRAMs, 70%
first_route.rst (whole run 1)      GDS         -0.333     -0.340     -0.795     0         0 / 0     2,324,825 um2, 75.5%
first_route.rst (reset mux)        routed      not run    not run    not run    0         349       not read
first_route.rst (column at 240)    routed      not run    not run    not run    0         378       not read
signoff_run.rst (straps cleared)   GDS         met        0.000      met        0         0         not read
signoff_run.rst (30% cap margin)   GDS         -0.590     -8.803     met        0         0         not read
signoff_run.rst (ECO, 5% margins)  GDS         0.068      0.000      0.060      0         0         not read
signoff_run.rst (whole run 2)      GDS         0.008      0.000      0.093      0         0 / 0     2,323,105 um2, 75.5%
signoff_run.rst (trunk balance)    GDS         0.135      0.000      0.081      0         0 / 0     2,309,285 um2, 75.2%
signoff_run.rst (whole run 4)      GDS         0.135      0.000      0.081      0         0 / 0     2,309,824 um2, 75.2%
scan_chain_end.rst (old stitch)    routed      0.135      0.000      0.081      not read  0         not read
scan_chain_end.rst (chain ends)    routed      -0.066     -0.096     0.097      not read  0         not read
rail_em.rst (south buses, pw2)     GDS         0.085      0.000      0.100      142       0         not read
clock_skew.rst (ECO SRAM clocks)   routed      0.058      0.000      0.080      not read  0         not read
clock_skew.rst (b4, insertion)     routed      0.041      0.000      0.075      not read  0         not read
clock_skew.rst (b7, tap balance)   routed      -0.045     -0.045     0.053      not read  0         not read
clock_skew.rst (b8, setup margin)  routed      0.031      0.000      0.052      not read  0         not read
signoff_run.rst (whole run 5)      GDS         0.031      0.000      0.052      94        0 / 0     2,346,580 um2, 75.9%
rail_taps.rst (pw)                 GDS         not run    not run    not run    not read  0         not read
column_inputs.rst (run A)          GDS         -0.032     -0.136     -0.010     not read  not read  not read
column_inputs.rst (run B)          GDS         -0.082     -2.218     0.087      not read  not read  not read
column_inputs.rst (run C)          GDS         -0.008     -0.024     0.052      not read  not read  not read
parasitics.rst (kit extraction)    GDS         0.046      0.000      0.069      95        0 / none  not read
clock_tree.rst (r1, D)             routed      -0.044     not read   0.082      not read  not read  not read
clock_tree.rst (r2)                routed      -0.076     not read   0.071      not read  not read  not read
clock_tree.rst (r4, D and E)       routed      0.113      0.000      0.091      not read  not read  not read
clock_tree.rst (r5)                routed      0.076      0.000      0.061      not read  not read  not read
clock_tree.rst (r6, F)             routed      0.129      0.000      0.071      not read  not read  not read
release_1_1.rst (whole run 6)      GDS         met        0.000      met        not read  0 / 0     not read
release_1_1.rst (whole run 9)      GDS         0.116      0.000      0.059      56        0 / 0     2,319,159 um2, 75.4%
release_1_1.rst (extra rules)      GDS         not run    not run    not run    not read  none / 0  not read
release_1_2.rst (mux at each reg)  ECO routed  -0.880     not read   0.050      not read  not read  not read
release_1_2.rst (1.1 cells held)   ECO routed  -0.540     not read   0.050      not read  not read  not read
release_1_2.rst (whole run 10)     GDS         0.116      0.000      0.059      not read  0 / 0     2,350,330 um2
release_1_2.rst (whole run 11)     GDS         0.116      0.000      0.059      not read  0 / 0     2,354,170 um2
release_1_2.rst (whole run 12)     GDS         0.116      0.000      0.059      not read  0 / 0     2,354,170 um2
release_1_3.rst (whole run 13)     GDS         0.126      0.000      0.084      434       0 / 0     2,275,709 um2, 74.6%
release_1_3.rst (first layout)     GDS         not run    not run    not run    405       0 / none  not read
release_1_3.rst (trial 1)          GDS         0.157      0.000      0.094      151       0 / none  not read
release_1_3.rst (trial 2)          GDS         0.126      0.000      0.084      434       0 / none  not read
release_1_3.rst (trial 3)          GDS         not run    not run    not run    434       0 / none  not read
release_1_3.rst (trial 8)          GDS         0.108      0.000      0.035      124       0 / none  not read
release_1_3.rst (trial 9)          GDS         0.164      0.000      0.072      123       0 / none  not read
release_1_4.rst (first layout)     GDS         0.150      0.000      0.100      113       0 / none  not read
release_1_4.rst (whole run 14)     GDS         0.157      0.000      0.091      76        0 / 0     2,313,284 um2
release_1_5.rst (15a)              tree        none       none       none       none      none      not read
release_1_5.rst (15b)              GDS         0.004      0.000      0.070      not read  not read  2,344,666 um2, 75.9%
release_1_5.rst (15f)              GDS         0.126      0.000      0.088      not read  not read  2,336,506 um2, 75.7%
release_1_5.rst (15g)              GDS         0.245      0.000      0.078      not read  not read  not read
release_1_5.rst (whole run 15)     GDS         0.245      0.000      0.078      77        0 / 0     2,317,865 um2, 75.4%
=================================  ==========  =========  =========  =========  ========  ========  ===========================

``first_route.rst`` records the first routed block and the fixes from its
whole sign-off run, failed runs included. ``signoff_run.rst`` records the
whole sign-off runs of ``make signoff`` and the runs between them, with the
failing items and the report's lines. ``views_readback.rst`` records the views for the chip and
their readback. ``layout_final.png`` shows the routed
block of release 1.5 (whole run 15's DEF, drawn by ``flow/layout_image.tcl``
with ``RDO_WIRES=1``), ``floorplan_small.png`` its floorplan at the README's size (``make
floorplan-image``), ``layout_place.png`` an earlier placement, and ``signoff.csv`` holds
the main figures that sign-off's record check compares against.
``scan_chain_end.rst`` records the X check on the routed netlist and the scan
chains that now end on flops that reset clears, with sign-off's slack check
alone before and after.
``parasitics.rst`` records the flow's extraction and wire estimates against
sign-off's parasitics, before and after they were matched to the kit's.
``clock_skew.rst`` records the attempts on the clock skew over all sinks and
the insertion delay, and ``rail_em.rst`` records the rail current at the supply taps and the south
buses that fixed it, and ``ir_em_report.rst`` the IR drop and
electromigration report of that layout, with its drop map ``ir_drop.png``.
``rail_taps.rst`` records the rails by the supply taps at peak power and the
grid that feeds every strap from the south buses, with TopMetal1 bridges
joining the pieces of the VDD bus.
``clock_tree.rst`` records the clock tree attempts for release 1.1, judged by
``make clock`` and by ``make clock-final`` on sign-off's parasitics, and
``release_1_1.rst`` the whole sign-off runs of release 1.1, its release run,
views and pins, and the comparison with release 1.0. ``release_1_2.rst``
records the ECO of release 1.2 on release 1.1's routed database: the graft,
the attempts that failed (the first two rows give the layout tool's timer on
extracted wires), whole run 10 and its failed clock check, whole runs 11
and 12 that passed, the release run and the views of release 1.2, with
``eco_graft.png``.
``column_inputs.rst`` records the column ports' pin registers brought under
their pins and the port buffers kept out of hold repair, with sign-off's slack
check alone on three runs.
``causes_1_2.rst`` holds the cause tables of release 1.2 (``make causes``,
with release 1.1 beside): the ties, repair cells, hold cells, antenna diodes
and clock buffers that layout repair added, and sign-off's peak power by class
and unit, with a reading of the largest causes a new layout could remove.
``release_1_3.rst`` records release 1.3, the new layout of the folded RTL:
the causes read on the first layout, the changes that removed them, every
trial (trials 4 to 7 were judged by their cells, power or the tree alone),
and the sign-off runs; ``causes_1_3.rst`` holds the cause tables of the first
and the final layout. ``release_1_4.rst`` records release 1.4, the clock gating of the RTL:
the causes in release 1.3's gating tables, the change, its review and
checks, the first layout, the scan reorder that removed its extra cells, and
the sign-off runs; ``gating_1_4.rst`` holds the gating tables of both
releases and ``causes_1_4.rst`` the cause tables of release 1.4 beside 1.3. ``release_1_5.rst``
records release 1.5, the lane's flush after a clear of its disable bit: the
cause, the change and its checks, the layout attempts, among them the scan_en
tree that took the cells back under the goal, and the sign-off runs;
``causes_1_5.rst`` holds the cause tables of release 1.5 beside 1.4.

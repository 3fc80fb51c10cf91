Rail current at the taps
========================

Once the EM check judged the Metal1 rails too (commit ``880ecce``), it failed
on the layout of whole run 4. The runs below are sign-off's power and IR
checks alone (``signoff run signoff/rdo.toml --only power,ir -j 4``), each
followed by ``make em`` on its ``ir/`` folder: pw0 on whole run 4's layout,
pw1 and pw2 on the two grids tried here. Run pw0 ended::

    EM FAIL: VDD Metal1 0.44 um at (1754.6, 11.34)-(1755.69, 11.34): 0.5164 mA is 1.174 of the limit, over 0.42
    EM FAIL: VDD Metal1 0.44 um at (1709.39, 11.34)-(1711.21, 11.34): 0.4966 mA is 1.129 of the limit, over 0.42
    EM FAIL: VDD Metal1 0.44 um at (1850.59, 18.9)-(1852.13, 18.9): 0.4576 mA is 1.040 of the limit, over 0.42
    ...
    VSS: ... worst:
      0.733 of the limit, 0.3225 mA, Metal1 0.44 um at (3002.99, 22.68)-(3004.22, 22.68)
    EM CHECK FAIL: 1177 segments or vias over 0.42 of the LEF limit

All 1,177 were rail segments less than 110 um from the south edge and 290 um
from a tap. Elsewhere no rail passed 0.25 of the limit.

Cause
-----

The current map shows where the rails' current comes from. Each tap fed the
grid through its own TopMetal1 strap, which carried the tap's 27 mA north: on
VDD the whole of it up to the first VDD TopMetal2 strap at y = 82.56 um and
still 11 mA above it, while the VDD straps beside it carried under 1 mA below
y = 50 um and under 3.5 mA above. The via stacks on the tap's strap put 0.2
to 0.9 mA into each rail of the lowest 100 um (a stack elsewhere passes 0.01
to 0.05 mA), and the stacks of the neighbouring straps took up to 0.37 mA
back up. The rails were thus a second path for the grid's own current, from
the tap's strap across to the next straps. On VSS the first TopMetal2 strap
lay at y = 32.56 um, so the effect was smaller (0.73).

Fix
---

Each net now has a TopMetal2 bus along the south edge that takes the taps'
current sideways before it turns north (commit ``2a72f9e``). A first try, run
pw1, put 16 um buses at y = 22 and 43 um, reached through the taps' straps.
The worst rail fell only to 0.52 on VDD and 0.64 on VSS, because the taps
still fed the buses through their straps (27 mA below the VDD bus, 30 mA up
to the VSS bus). In run pw2 the buses are 24 um wide at y = 26 and 55 um, a
VDD tap reaches up into its bus on TopMetal2, and a VSS tap rises on TopMetal2
to its bus through a gap in the VDD bus. The regular TopMetal2 straps start at
y = 82.56 um. Run pw2::

    VDD: 675243 judged (51715 strap segments, 544019 rail segments, 47614 segments in via metal, 31895 via arrays); left out 5952 on macro pins and 80430 steps at cell pins; worst:
      0.355 of the limit, 0.156 mA, Metal1 0.44 um at (1988.18, 11.34)-(1988.65, 11.34)
    VSS: 667463 judged (54231 strap segments, 532763 rail segments, 47607 segments in via metal, 32862 via arrays); left out 6208 on macro pins and 79872 steps at cell pins; worst:
      0.299 of the limit, 0.1314 mA, Metal1 0.44 um at (3816.3, 52.92)-(3816.66, 52.92)
      worst via with the limit per um2 of cut (not judged): 0.719 of the limit, 0.2493 mA, Via1 24 cuts at (631.72, 15.12), 0.8664 um2 of cut
    EM CHECK PASS: every supply segment and via within 0.42 of the LEF limit

=============================  ===============  ===============  ===============
Run                            pw0 (run 4)      pw1              pw2
=============================  ===============  ===============  ===============
grid                           taps on straps   16 um buses      24 um buses,
                                                                 taps on them
power (mW)                     162.58           162.53           162.49
static drop VDD / VSS (%)      1.125 / 0.992    0.875 / 0.958    0.606 / 0.644
same at 1.25 times (%)         1.406 / 1.240    1.094 / 1.198    0.757 / 0.805
worst rail VDD / VSS           1.174 / 0.733    0.524 / 0.640    0.355 / 0.299
worst strap                    0.200            0.201            0.130
worst via, per cut             0.101            0.101            0.028
worst via, per um2 of cut      2.521            1.498            0.719
rail segments over 0.42        1177             158              0
=============================  ===============  ===============  ===============

Shares are of the LEF limit, judged against 0.42 at the run's power. The
worst strap in pw2 is the TopMetal2 where a tap enters its bus (25 mA in
12 um); the worst TopMetal1 strap fell to 0.061.

On the pw2 layout global routing left 142 gcell edges short of tracks (with
the same placement on the old grid a build of main left 113), the detailed
router reported no violation, and sign-off's routing,
slack, grid and macros checks passed (runs pwt and pwg, ``--only``). Setup
slack is +0.085 ns and hold +0.100 ns, against +0.135 and +0.081 ns in run 4.
The placement is the same as run 4's and no signal layer changed, but from
the clock tree stage on the tools gave a different result on the changed
database (411,733 instances against 410,278); the same database gave a
byte-identical clock tree when that stage ran twice. We have not traced the
50 ps further.

Not checked: the kit's DRC deck on the new TopMetal2 shapes (the gaps of 5 um
and parallel runs under 50 um were chosen for rule TM2.bR), LVS, and a whole
sign-off run. The power is that of the present workload window, not yet the
peak window; the rails keep 15% in hand against 0.42. The rail figures
themselves are uncertain: in several places the reported current is not
conserved at a rail node. In pw0 the segment from x = 1751.45 to 1753.31 um
at y = 11.34 um reported 0.516 mA while its neighbours on both sides reported
under 0.025 mA, with only filler cells at its ends. In pw2 the worst VDD rail
segment (x = 1988 um) reports 0.156 mA, while the cell pins 18.5 um apart on
either side of it differ by 0.031 mV, which drives 5 uA along a 0.44 um rail.
The check judges the figures as the analysis reports them.

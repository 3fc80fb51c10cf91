Rails by the supply taps
========================

At release 1.0's peak power (216.1 mW) the most loaded supply segment was a
VSS Metal1 rail beside the westernmost VSS tap, at 0.410 of the LEF limit,
with the rails by the easternmost VDD tap next at 0.365. The limit is 0.42;
we want at most 0.38 for every rail, strap and via. The figures below come
from sign-off's power and IR checks on two layouts, each followed by ``make
em`` on the run's ``ir/`` folder and the DEF that the run exported, and by
``make power-report``:

- rel10: release 1.0's run ``signoff_power`` (``signoff run --only power,ir``
  on the signed-off layout), with ``make em EM_IR=.../signoff_power/ir
  EM_DEF=.../signoff_power/layout/final.def`` and ``make power-report
  REPORT_OUT=.../signoff_power REPORT_DIR=build/report10``.
- pw: ``make final`` on commit ``a13d5c6``, then ``signoff run signoff/rdo.toml
  --only power,ir,grid -j 3 --out build/signoff/pw``, ``make em
  EM_IR=build/signoff/pw/ir EM_DEF=build/signoff/pw/layout/final.def`` and
  ``make power-report REPORT_OUT=build/signoff/pw``.

Cause
-----

Each tap fed its net's south bus on TopMetal2, but it was also joined to the
TopMetal1 strap under it by 30 TopVia2 cuts at the die edge. In rel10 that
strap took 10.8 mA straight from the VSS tap at x = 631.72 um and carried
10 to 12 mA north through every row below the VSS bus (y = 43 to 67 um)::

    TopMetal1 631.72 6.88-15.12   10.71 mA
    TopMetal1 631.72 30.24-37.80  10.00 mA
    TopMetal1 631.72 61.86-68.04  11.95 mA

The other VSS straps hang from the bus, so in the lowest rows the tap's strap
lay about 1.3 mV below its neighbours (cell pins beside it at 1.31 mV on row
y = 7.56 um, beside the straps 100 um away at 2.74 and 2.67 mV). Its via
stacks took four to ten times the current of the neighbouring straps' stacks,
all the way up to y = 113 um (sums of the TopVia1 stacks, mA)::

    row (um)   431.72   531.72   631.72   731.72   831.72
    7.56        0.011    0.029    0.135    0.032    0.023
    15.12       0.035    0.079    0.368    0.037    0.034
    22.68       0.031    0.039    0.215    0.006    0.027
    60.48       0.047    0.005    0.190    0.002    0.009

The rails collected that current from 100 um on either side of the tap's
strap, which gave 0.15 to 0.18 mA in the rail of row y = 15.12 um between
x = 548 and 743 um, and the worst segment at x = 654 um. The same holds at
every tap: all rail segments over 0.25 of the limit lay within 125 um of the
south edge.

The rails by the easternmost VDD tap have a second cause. The gaps for the
VSS taps cut the VDD bus into six pieces, and the piece east of the last VSS
tap (x = 3842.7 to 3986.7 um) held no tap. Its two straps carried 0.01 to
0.5 mA in the lowest 125 um, and row y = 49.14 um carried 0.13 to 0.15 mA
east from the VDD tap at 3381.72 um to the corner, its cell pins falling
steadily from 1197.89 mV at x = 3380 um to 1195.64 mV at x = 3980 um.

Fix
---

Commit ``a13d5c6`` changes ``flow/supply_pins.tcl`` only. A tap now feeds its
bus alone: the strap under it ends at the core edge like every other strap
and takes its current from the bus through the bus's 60 TopVia2 cuts. Under
each of the five gaps a TopMetal1 bridge joins the two pieces of the VDD bus:
a 10 um leg under each piece with 60 TopVia2 cuts, and a bar below the core
edge (y = 1.0 to 4.93 um) that passes under the VSS tap, 2 um clear of the
bottom of the VSS strap (1.64 um is the TopMetal1 spacing). The die, core,
pins, the ten taps and the SRAM placement are those of release 1.0, and the
TopMetal2 shapes are those of release 1.0 less the cut arrays at the taps. The
cuts of a leg are at the 1.96 um pitch of the other TopVia2 arrays (1.06 um
apart, the rule) and lie inside both the leg and the bus piece, 6.6 um from
the TopVia1 arrays of the VSS strap beside them. No SRAM lies below
y = 260 um, so no SRAM grid comes near the bridges. The pw layout's SRAM
places, die area, rows and PINS section are identical to release 1.0's DEF.

In the pw run the tap's strap below the VSS bus carries 0.06 to 0.52 mA
instead of 10 to 12 mA, its stack on row y = 15.12 um 0.195 mA instead of
0.368 mA, and the east bridge 1.99 mA. The VDD rails of the east corner
(x > 3790 um, y < 140 um) fell from 0.339 to 0.226 of the limit.

Results
-------

Shares of the LEF limit at the run's power, judged against 0.42. The bus and
the regular TopMetal2 straps are the worst TopMetal2 segments in their parts
of the current file (``make em`` counts all TopMetal2 as strap), and the worst
TopMetal2 in both runs is where a tap's current leaves it.

===================================  ======================  ======================
Item                                 rel10                   pw
===================================  ======================  ======================
power (mW)                           216.12                  216.13
static drop VDD / VSS (%)            0.809 / 0.842           0.830 / 0.900
same at 1.25 times (%)               1.011 / 1.052           1.037 / 1.125
rail, VDD                            0.365 (3572.6, 49.14)   0.364 (3572.6, 49.14)
rail, VSS                            0.410 (653.9, 15.12)    0.280 (520.1, 60.48)
tap on TopMetal2, VDD / VSS          0.177 / 0.160           0.218 / 0.214
bus, VDD / VSS                       0.043 / 0.043           0.045 / 0.045
TopMetal2 strap, VDD / VSS           0.013 / 0.018           0.012 / 0.017
TopMetal1 strap, VDD / VSS           0.066 / 0.080           0.062 / 0.072
TopMetal1 bridge bar                 none                    0.034
Metal5 strap                         0.068                   0.068
Via1 to Via4, per cut                0.038                   0.022
TopVia1, per cut                     0.024                   0.016
TopVia2, per cut                     0.036                   0.019
worst via per um2 (not judged)       1.060 (Via4)            0.615 (Via2)
===================================  ======================  ======================

``make em`` passed on both runs, and ``make power-report`` ended POWER REPORT
PASS on pw. Sign-off's grid check passed on pw (7 of 7 items), as did power
and IR. The taps' currents hardly moved (VSS at x = 632 um 41.10 mA against
41.56 mA, VDD at x = 3382 um 41.84 against 41.47 mA). With the whole of each
tap's current on TopMetal2, the taps themselves carry more (0.218 against
0.177), and the static drop rose by 0.7 mV on VSS. The drop stays within the
1.6% limit at peak.

The worst VDD item did not move with the grid (0.1608 and 0.1600 mA). In both
runs the segment from x = 3572.365 to 3573.41 um on row y = 49.14 um reports
0.16 mA, while the segments at both of its ends report under 0.002 mA and no
other segment or via meets those nodes, so the current the analysis reports
there is not conserved (the record *Rail current at the taps* saw the same).
East of x = 3589 um the same row carries 0.09 to 0.12 mA. The check judges the
figure as reported, and it is within 0.38.

On the pw layout the router reported no violation (``5_route_drc.rpt`` is
empty).

Not checked: the kit's DRC decks on the new TopMetal1 and TopVia2 shapes (they
were drawn to the rules quoted above), LVS, sign-off's routing check, and a
whole sign-off run. Timing was not judged. Clock tree, parasitics and column
inputs change on other branches at the same time, so the pw layout's timing
says nothing about this change.

IR drop and electromigration report
===================================

``make power-report REPORT_OUT=build/signoff/pw2`` on sign-off run pw2
(``signoff run signoff/rdo.toml --only power,ir -j 4 --out build/signoff/pw2``
on the layout of commit ``2a72f9e``, with the south buses of the record *Rail
current at the taps*). The report reads the run's ``ir/``, ``power/`` and
``layout/`` folders and wrote ``report.txt`` and ``drop.png`` into its
``report/`` folder in about a minute. Excerpts::

    Sign-off run build/signoff/pw2: 162.49 mW over 411733 instances at 1.2 V, 135.4 mA

    Static IR drop (limit 2% at 1.25 times the power, 1.6% at it)
      net    worst mV  worst %  average mV   x1.25 mV  x1.25 %  verdict
      VDD        7.27    0.606        4.79       9.09    0.757  within
      VSS        7.73    0.644        5.04       9.66    0.805  within

    Tap currents (mA)
      VDD   sum 135.41; x 182 um 21.82; x 982 um 27.19; x 1782 um 27.74; x 2582 um 28.23; x 3382 um 30.42
      VSS   sum 135.42; x 632 um 32.09; x 1432 um 28.60; x 2232 um 27.34; x 3032 um 26.13; x 3832 um 21.26

    Electromigration at the run's power, as a share of the LEF limit, against 0.42
      VDD: 51715 strap segments, 544019 rail segments, 47614 segments in via metal and 31895 via arrays judged, 0 over
        Metal1 (rail)
          0.355 within    0.156 mA  Metal1 0.44 um at (1988.18, 11.34)-(1988.65, 11.34)
        TopMetal2 (strap)
          0.130 within    24.97 mA  TopMetal2 12 um at (3381.72, 6.88)-(3381.72, 15)
        Metal5 (strap)
          0.049 within   0.2957 mA  Metal5 3 um at (2685.08, 355.98)-(2690.47, 355.98)
        TopMetal1 (strap)
          0.048 within    7.261 mA  TopMetal1 10 um at (3381.72, 32.86)-(3381.72, 41.58)
        TopVia2 (via)
          0.018 within    5.454 mA  TopVia2 30 cuts at (3381.72, 5.9)
        Via1 (via)
          0.018 within   0.1724 mA  Via1 24 cuts at (3381.72, 11.34)
        TopVia1 (via)
          0.012 within   0.5335 mA  TopVia1 33 cuts at (3281.72, 272.82)
        worst via with the limit read per um2 of cut (not judged): 0.498, 0.1724 mA, Via1 24 cuts at (3381.72, 11.34), 0.8664 um2 of cut
      VSS: 54231 strap segments, 532763 rail segments, 47607 segments in via metal and 32862 via arrays judged, 0 over
        Metal1 (rail)
          0.299 within   0.1314 mA  Metal1 0.44 um at (3816.3, 52.92)-(3816.66, 52.92)
        TopMetal2 (strap)
          0.124 within    23.73 mA  TopMetal2 12 um at (631.72, 6.88)-(631.72, 15)
        TopMetal1 (strap)
          0.061 within    9.212 mA  TopMetal1 10 um at (631.72, 61.86)-(631.72, 68.04)
        TopVia2 (via)
          0.028 within    8.356 mA  TopVia2 30 cuts at (631.72, 5.9)
        worst via with the limit read per um2 of cut (not judged): 0.719, 0.2493 mA, Via1 24 cuts at (631.72, 15.12), 0.8664 um2 of cut

    POWER REPORT PASS: 0 items over their limits

The report lists the three worst items of every layer, Via2 to Via4 and the
landings in the stacks' Metal2 to Metal4 among them (all under 0.034); they
are cut here. The taps' currents add up to the run's 135.4 mA. The taps sit
at the tenths of the die width, so the westernmost VDD tap and the easternmost
VSS tap have about 600 um of the edge to themselves and carry least, while the
taps at the other ends have about 1,040 um and carry most.

``ir_drop.png`` is the report's ``drop.png`` from this run, written by
``scripts/power_report.py``: the worst drop of the cell supply pins in each
8 um square, VDD above and VSS below, on one scale from 0 to 19.2 mV (the
1.6% limit at the run's power). Grey squares hold no cell pin (the SRAMs and
their halos), and the marks under each map are the net's taps. The drop is
least at the taps and along the south buses and greatest at the north edge.

.. image:: ir_drop.png

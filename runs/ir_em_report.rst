IR drop and electromigration report
===================================

``make power-report REPORT_OUT=build/signoff/rdo`` on whole sign-off run 5
(``make signoff`` on a clean checkout of commit ``8cdb1ea``). Power is taken
at peak, over the sustained window that the workload run prints (4,722 to
20,721 ns of its 28,262 ns, every bus at one hit per two cycles and one
trigger in ten accepted), so it is higher than the 162.5 mW of the earlier
runs, which averaged the whole run with its bring-up and drain. The report
reads the run's ``ir/``, ``power/`` and ``layout/`` folders and wrote
``report.txt`` and ``drop.png`` into its ``report/`` folder. Excerpts, with
the worst item of the main layers::

    Sign-off run build/signoff/rdo: 216.13 mW over 404259 instances at 1.2 V, 180.1 mA

    Static IR drop (limit 2% at 1.25 times the power, 1.6% at it)
      net    worst mV  worst %  average mV   x1.25 mV  x1.25 %  verdict
      VDD        9.71    0.809        6.41      12.14    1.011  within
      VSS       10.10    0.842        6.71      12.62    1.052  within

    Tap currents (mA)
      VDD   sum 180.10; x 182 um 27.79; x 982 um 35.87; x 1782 um 36.89; x 2582 um 38.08; x 3382 um 41.47
      VSS   sum 180.10; x 632 um 41.56; x 1432 um 37.69; x 2232 um 36.51; x 3032 um 35.36; x 3832 um 28.97

    Electromigration at the run's power, as a share of the LEF limit, against 0.42
      VDD: 51715 strap segments, 553326 rail segments, 47614 segments in via metal and 31895 via arrays judged, 0 over
        Metal1 (rail)
          0.365 within   0.1608 mA  Metal1 0.44 um at (3572.62, 49.14)-(3573.41, 49.14)
        TopMetal2 (strap)
          0.177 within    34.04 mA  TopMetal2 12 um at (3381.72, 6.88)-(3381.72, 15)
        Metal5 (strap)
          0.068 within   0.4077 mA  Metal5 3 um at (2685.08, 355.98)-(2690.47, 355.98)
        TopMetal1 (strap)
          0.066 within    9.956 mA  TopMetal1 10 um at (3381.72, 32.86)-(3381.72, 41.58)
        Via1 (via)
          0.027 within   0.2609 mA  Via1 24 cuts at (981.72, 11.34)
        TopVia2 (via)
          0.025 within    7.428 mA  TopVia2 30 cuts at (3381.72, 5.9)
        worst via with the limit read per um2 of cut (not judged): 0.753, 0.2609 mA, Via4 24 cuts at (981.72, 11.34), 0.8664 um2 of cut
      VSS: 54231 strap segments, 542068 rail segments, 47607 segments in via metal and 32862 via arrays judged, 0 over
        Metal1 (rail)
          0.410 within   0.1803 mA  Metal1 0.44 um at (653.885, 15.12)-(655.095, 15.12)
        TopMetal2 (strap)
          0.160 within    30.72 mA  TopMetal2 12 um at (631.72, 6.88)-(631.72, 15)
        TopMetal1 (strap)
          0.080 within    11.96 mA  TopMetal1 10 um at (631.72, 61.86)-(631.72, 68.04)
        Metal5 (strap)
          0.058 within   0.3498 mA  Metal5 3 um at (3935.08, 347.98)-(3937.76, 346.78)
        Via1 (via)
          0.038 within   0.3675 mA  Via1 24 cuts at (631.72, 15.12)
        TopVia2 (via)
          0.036 within    10.84 mA  TopVia2 30 cuts at (631.72, 5.9)
        worst via with the limit read per um2 of cut (not judged): 1.061, 0.3675 mA, Via4 24 cuts at (631.72, 15.12), 0.8664 um2 of cut

    POWER REPORT PASS: 0 items over their limits

The taps' currents add up to the run's 180.1 mA. The taps sit at the tenths
of the die width, so the westernmost VDD tap and the easternmost VSS tap have
about 600 um of the edge to themselves and carry least. The most loaded
supply segment is a VSS Metal1 rail beside the westernmost VSS tap, at 0.410
of the LEF limit against the 0.42 that the specification allows, so the rails
by the taps keep 2% in hand at peak power. Read per square micron of cut, as
the LEF standard would read the cut layers, the Via4 array under that tap
carries 1.061 of its limit; the project reads the limit per cut
(*Umbrine-RDO floorplan*, power grid), where the worst via is at 0.038.

``ir_drop.png`` is the report's ``drop.png`` from this run, written by
``scripts/power_report.py``: the worst drop of the cell supply pins in each
8 um square, VDD above and VSS below, on one scale from 0 to 19.2 mV (the
1.6% limit at the run's power). Grey squares hold no cell pin (the SRAMs and
their halos), and the marks under each map are the net's taps. The drop is
least at the taps and along the south buses and greatest at the north edge.

Run pw2 of the record *Rail current at the taps* (layout of commit
``2a72f9e``, power averaged over the whole workload run) read 162.49 mW,
0.606% and 0.644% of drop, and a worst rail at 0.355.

.. image:: ir_drop.png

Parasitics of the flow against sign-off
=======================================

The flow sees wires three ways: estimates from set_wire_rc and set_layer_rc
through placement, the clock tree and global routing, and an extraction of
the routed block in the ECO after detailed routing. Sign-off extracts the
final layout in OpenROAD with the kit's OpenRCX rules after it sets the kit's
cut resistances on the technology, and scales capacitance by corner (slow
1.12, fast 0.88 of nominal, resistance nominal). Until now the flow matched
neither, so the ECO's margins were calibrated against sign-off rather than
aimed at its targets.

All figures below are on the release 1.0 layout (``6_final.odb``, ``6_final.def``
and sign-off's ``signoff_slack`` run of it) unless a run is named.

Cause
-----

The platform's ``setRC.tcl`` sets every cut layer with ``set_layer_rc -via``
to a tenth of the kit's resistance (2 ohm for Via1 to Via4 where the kit's
LEF gives 20), and the layout database keeps that value. The ECO's extraction
then read 17% of sign-off's resistance on the median net and 47% on nets of
0.05 pF and more. The platform's and the kit's OpenRCX rules give the same
figures once the cuts agree, so the missing resistance was all in the cuts.

With the kit's rules and cuts, the layout tool's own extraction still differs
from sign-off's: the clock trunks, which are routed with a wide non-default
rule, read 12 to 19% more capacitance and 24 to 38% less resistance (for
example ``clock_trunk_control``, 0.302 pF and 958 ohm against 0.254 pF and
1,481 ohm), and the shortest nets about 0.15 fF more. Its older extraction
versions do no better on the trunks. OpenROAD, reading the DEF of the same
database, gives a SPEF that equals sign-off's line for line.

The platform's estimates have 1.4 to 5.6 times the fitted resistance per
length on Metal2 to Metal5, and 2.07 ohm/um on signal wires where sign-off's
long nets have 1.05. On nets of 0.05 pF and more they read 0.80 of sign-off's
capacitance and 1.75 times its resistance.

Fix
---

The ECO (``eco_extract`` in the ECO script) writes the routed database as DEF
and has OpenROAD extract it with ``flow/rc_extract.tcl``. The kit's rules, cut
resistances and the corners' capacitance scales are set in the flow's
settings (``RDO_RCX_RULES``, ``RDO_CUT_RESISTANCE``, ``RDO_CAP_SCALE``).
``RCX_RULES`` itself cannot be set there, since the platform's settings are
read after the design's and set it again. One extraction at nominal RC is
written once per corner with its capacitance unit scaled, as sign-off writes
its corners, and each corner of the session reads its own file. An extraction
takes about a minute, and the ECO runs it up to four times.

The wire estimates come from ``flow/wire_rc.tcl``, which
``scripts/fit_wire_rc.py`` generates from the routed DEF (each net's length by
layer and its cuts) and sign-off's nominal SPEF (each net's total capacitance
and resistance). The file sets the kit's cut resistances, capacitance and
resistance per layer (least squares over 88,711 nets), and for
``set_wire_rc`` the median per length of the long signal and clock nets. Each
corner gets its own capacitance where the session has that corner. The flow
stages read it through ``LAYER_PARASITICS_FILE`` (this version of the flow
scripts' name for ``SET_RC_TCL``), and so do the placed timing report and the
clock report.

Checks
------

``scripts/spef_compare.py`` compares two SPEF files of one layout net by net.
On all 101,890 nets the flow-side files equal sign-off's at both corners,
and the flow's old extraction fails the same check::

    all    101890 nets, C ratio median 1.0000, |error| median 0.00% p90 0.00% max 0.00%, R ratio median 1.0000, ...
    PASS: p90 errors of C and R within 0.10%

    all    101890 nets, C ratio median 0.9590, ..., R ratio median 0.1736, |error| median 82.64% p90 87.56% max 90.46%
    FAIL: p90 error of C 11.28% over 0.10%

The fit's residuals, fitted over sign-off's per net (long nets have 0.05 pF
or more):

=====================  ============  ============  ===============
fit                    median error  median size   90th pct. size
=====================  ============  ============  ===============
layer C, all           +5.9%         14.7%         36.7%
layer C, long          -5.1%         11.6%         27.2%
layer R, all           -0.2%         0.2%          0.4%
layer R, long          0.0%          0.1%          0.3%
signal wire C, long    0.0%          9.5%          26.6%
signal wire R, long    0.0%          16.1%         41.4%
clock wire C, long     0.0%          3.8%          12.1%
clock wire R, long     0.0%          20.3%         44.0%
=====================  ============  ============  ===============

The per-length values leave out the vias of short nets, whose delay hardly
depends on their wires. On the routed layout, the placement estimate per net
(``estimate_parasitics -placement -spef_file``) against sign-off's slow SPEF
on nets of 0.05 pF and more:

===============  ==============  ============  ==============  ============
estimate         C median ratio  C p90 error   R median ratio  R p90 error
===============  ==============  ============  ==============  ============
before           0.80            34.0%         1.75            147.0%
fitted           0.96            27.9%         1.01            38.7%
===============  ==============  ============  ==============  ============

Correlation
-----------

``make correlation`` (``scripts/flow_correlation.tcl``) times a routed
database in the layout tool with the flow's constraints as the flow reads them
after the tree (``constraints/rdo_flow.sdc``, propagated clocks), once on each
source of parasitics, and writes ``correlation.txt``. The sources are
sign-off's SPEF files (``CORR_SPEF_DIR``), the flow's extraction before and
now, and the placement estimate with the platform's and the fitted values.
``make correlation-bad`` runs it on a folder without SPEF files, which must
fail. The clock figures are the latest arrivals (slow corner) by trunk tap.

====================  ==============  ==============  ==============  ==============
figure (ns)           sign-off and    flow before     estimate        estimate
                      flow now                        before          fitted
====================  ==============  ==============  ==============  ==============
worst setup, slow     -0.267          0.000           -0.396          -0.702
worst hold, slow      0.136           0.109           0.105           0.177
worst setup, fast     1.198           1.158           0.957           1.044
worst hold, fast      0.019           0.054           0.033           0.027
registers             2.445-2.916     2.204-2.560     2.298-2.624     2.443-2.808
SRAM clock pins       2.361-2.561     2.109-2.265     2.134-2.320     2.268-2.448
skew over all sinks   0.555           0.451           0.490           0.540
====================  ==============  ==============  ==============  ==============

By tap, registers and then SRAM clock pins (ns):

=======  ===========================  ===========================  ===========================  ===========================
tap      sign-off and flow now        flow before                  estimate before              estimate fitted
=======  ===========================  ===========================  ===========================  ===========================
control  2.631-2.732, none            2.411-2.519, none            2.548-2.624, none            2.644-2.734, none
quad0    2.649-2.916, 2.427-2.534     2.321-2.560, 2.123-2.215     2.449-2.591, 2.216-2.320     2.572-2.808, 2.347-2.448
quad1    2.516-2.771, 2.361-2.455     2.241-2.485, 2.109-2.198     2.309-2.494, 2.134-2.252     2.443-2.697, 2.268-2.375
quad2    2.445-2.711, 2.406-2.560     2.204-2.447, 2.169-2.264     2.298-2.481, 2.158-2.301     2.447-2.663, 2.326-2.446
quad3    2.581-2.878, 2.402-2.561     2.274-2.517, 2.121-2.265     2.346-2.476, 2.152-2.237     2.511-2.686, 2.292-2.393
=======  ===========================  ===========================  ===========================  ===========================

The 20 worst setup endpoints on sign-off's parasitics (slow, ns). All are
scan enables of the APB block, which the flow's constraints time from
``scan_en`` and sign-off's functional mode holds at 0:

=====================================  ========  ===========  ========  ===========
endpoint                               sign-off  flow before  flow now  estimate
                                                                        fitted
=====================================  ========  ===========  ========  ===========
u_apb.read_data[6]$_DFF_PN0_/SCE       -0.267    0.006        -0.267    -0.209
u_apb.read_data[7]$_DFF_PN0_/SCE       -0.267    0.006        -0.267    -0.208
u_apb.xfer_addr[7]$_DFF_P_/SCE         -0.261    0.020        -0.261    -0.203
u_apb.xfer_addr[5]$_DFF_P_/SCE         -0.261    0.020        -0.261    -0.203
u_apb.xfer_addr[6]$_DFF_P_/SCE         -0.260    0.020        -0.260    -0.203
u_apb.xfer_addr[8]$_DFF_P_/SCE         -0.260    0.020        -0.260    -0.203
u_apb.read_data[13]$_DFF_PN0_/SCE      -0.215    0.058        -0.215    -0.173
u_apb.read_data[18]$_DFF_PN0_/SCE      -0.215    0.058        -0.215    -0.172
u_apb.read_data[17]$_DFF_PN0_/SCE      -0.214    0.058        -0.214    -0.173
u_apb.read_data[5]$_DFF_PN0_/SCE       -0.214    0.058        -0.214    -0.172
u_apb.read_data[31]$_DFF_PN0_/SCE      -0.213    0.058        -0.213    -0.172
u_apb.read_data[15]$_DFF_PN0_/SCE      -0.212    0.059        -0.212    -0.170
u_apb.read_data[16]$_DFF_PN0_/SCE      -0.212    0.059        -0.212    -0.170
u_apb.read_data[12]$_DFF_PN0_/SCE      -0.211    0.059        -0.211    -0.170
u_apb.read_data[14]$_DFF_PN0_/SCE      -0.211    0.059        -0.211    -0.170
u_apb.xfer_addr[1]$_DFF_P_/SCE         -0.196    0.072        -0.196    -0.146
u_apb.read_data[0]$_DFF_PN0_/SCE       -0.195    0.072        -0.195    -0.146
u_apb.read_data[11]$_DFF_PN0_/SCE      -0.195    0.072        -0.195    -0.146
u_apb.read_data[10]$_DFF_PN0_/SCE      -0.195    0.072        -0.195    -0.146
u_apb.xfer_addr[4]$_DFF_P_/SCE         -0.191    0.089        -0.191    -0.152
=====================================  ========  ===========  ========  ===========

The flow's old extraction read these 0.27 to 0.28 ns better than sign-off's
parasitics, on the long scan-enable nets whose resistance it lost in the
cuts. The fitted estimate reads them within 0.06 ns. Its worst endpoint,
``u_regs.idle_ok_q`` at -0.702 ns (+0.211 ns on sign-off's parasitics), has
two long nets that the estimate loads with 0.223 and 0.276 pF where the
routed wires have 0.156 and 0.177 pF. The estimate with the platform's values
read that endpoint at -0.396 ns.

The remaining difference is in the timer. With sign-off's own functional
constraints (``constraints/rdo_func.sdc``) and its SPEF, the layout tool reads
the worst setup at the slow corner -0.043 ns where sign-off reads +0.031 ns,
hold at the fast corner 0.019 where sign-off reads 0.052, and its 20 worst
setup endpoints 0.037 to 0.076 ns (mean 0.058) below sign-off's slack for the
same endpoints (sign-off's ``sta.tsv``). The layout tool's clock arrivals
differ from sign-off's by up to 0.04 ns either way on the same paths.

Margins
-------

With the ECO's parasitics equal to sign-off's at both corners, the ECO aims at
sign-off's own targets. The capacitance and slew margins of 15% covered the
slow corner's 12% and are gone. The setup margin was 0.08 ns for 0.05 ns of
miscorrelation and is now the release 1.1 target of +0.10 ns, hold stays at
its target of +0.05 ns, and the SRAM clock window is the skew limit of
0.50 ns in place of 0.47 for 0.55. The layout tool's timer reads slack 0.04 to
0.08 ns lower than sign-off on the same parasitics, so these targets leave
that much in hand at sign-off. No margin was kept for correlation.

On the layout of the flow run below, the setup target and the clock window
pull against each other: the window delays the SRAM clocks, each SRAM output
goes straight to a flip-flop, and the ECO cannot buy back the read slack that
it costs.

Flow run
--------

``make final`` ran the whole flow at commit ``3b2a93f`` (the wire estimates,
the ECO's extraction and its new targets), and ``signoff run signoff/rdo.toml
--only parasitics,slack,electrical`` judged the result. For these runs alone
the tools were held to four threads on four cores, and the clock report and
the correlation ran as the make targets' commands with four threads. The
route stage took 461 s against 62 s in release 1.0 (eight threads then), the
ECO script 358 s against 38 s, most of it in four single-threaded extractions
of about 70 s each. The ECO moved 19 SRAM clocks later by one to three
buffers to bring them within 0.50 ns of the latest register, which cost the
SRAM read paths their slack, and then could not raise setup to its target::

    eco: 0 pins over a limit, worst slack max 0.21
    , worst slack min 0.05
    ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    ...
    eco: 0 pins over a limit, worst slack max 0.01
    , worst slack min 0.05

    PASS  electrical   28 of 28 items passed, 669 s
    PASS  parasitics   3 of 3 items passed, 673 s
    PASS  slack        57 of 57 items passed, 674 s
    figures: period_ns=6.25 setup_slack_ns=0.045618 hold_slack_ns=0.068669

Sign-off's worst setup is an SRAM read (``g_bank[11]`` ``A_DOUT[0]`` to
``a_q[0]``, +0.046 ns, functional mode, slow) and its worst hold an SRAM
test input at the fast corner (+0.069 ns). No pin is over a slew or
capacitance limit without the ECO's former 15% margins. ``make clock-final``
on sign-off's SPEF files reads the skew over all sinks 0.488 ns and the
insertion delay 2.624 ns at the slow corner, registers alone 2.163 to
2.624 ns. The ECO's own extraction had read the latest register at the same
2.624 ns.

The correlation on this layout with that run's SPEF files (slow corner
unless said):

====================  ==============  ==============  ==============  ==============
figure (ns)           sign-off and    flow before     estimate        estimate
                      flow now                        before          fitted
====================  ==============  ==============  ==============  ==============
worst setup, slow     0.014           0.011           -0.387          -0.322
worst hold, slow      0.121           -0.003          -0.051          -0.097
worst setup, fast     1.192           1.188           1.007           1.095
worst hold, fast      0.044           0.060           0.042           -0.026
registers             2.163-2.624     2.014-2.329     2.083-2.356     2.251-2.492
SRAM clock pins       2.137-2.310     1.910-2.148     1.883-2.175     1.997-2.320
====================  ==============  ==============  ==============  ==============

Its worst endpoints are SRAM reads into banks 11, 12 and 15, which hardly
depend on wires, so the old extraction reads them within 0.01 ns. The
estimate still reads the latest register 0.13 ns early (quad3, 2.425 against
2.624 ns), as it did on release 1.0 (2.808 against 2.916 ns).

Not checked
-----------

The layout tool's timing of a design differs from sign-off's on the same
parasitics by the figures above, and this was not traced further. The fit was
made on one layout, and the per-layer capacitance leaves 27% (p90) per long
net, which depends on the neighbours that a layer has. Metal1, TopMetal1 and
TopMetal2 carry too little signal wire to be fitted, and their estimates
come from the LEF. The clock figures above are the latest arrivals, which are
the slow corner's; the fast corner's arrivals were not compared. ``make
views`` was not run again: it extracts with OpenROAD from the DEF, whose LEF
gives the kit's cut resistances, so it is not affected by the database's value.

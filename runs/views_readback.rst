Views of the routed block and their readback
============================================

The chip takes the block as a hard macro, so it needs the block's abstract,
timing models and parasitics beside the GDS. ``make views`` writes them from
the final database (``6_final.odb``, and its DEF for the extraction) into
``build/rdo/views/``. The run recorded here is on the layout of commit
``97eaf84``, the one that whole run 5 signs off.

How the views are written
-------------------------

Each view comes from its own tool session on four threads:

* the abstract (``write_abstract_lef -bloat_occupied_layers``), which blocks
  each layer in use, Metal1 to TopMetal2, over the whole die and keeps the ten
  TopMetal2 taps as ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) pins, and the
  netlists with and without supplies (the one without leaves out fill, decap
  and antenna cells and equals the flow's ``6_final.v``),
* two sessions for each corner: OpenROAD reads ``6_final.def`` and extracts
  it with the kit's OpenRCX rules, as sign-off does, and writes the SPEF, and
  the layout tool writes the timing model (``write_timing_model``) on that
  SPEF with the corner's cell and SRAM Liberty. Only one corner is loaded in
  a session, because with several the fast model would carry the slow
  clock-to-output and hide hold misses at the top,
* one session for each mode (func, shift, capture), which reads the mode's SDC
  with the tree built and both extracted corners loaded, and writes it back
  with ``write_sdc``. The port delays then count from a fixed register pin and
  need no helper script at the top.

The models are written from the functional SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` would count the
clock port's driving cell into every arc. The kit's extraction rules are at
nominal RC. The slow and fast SPEF therefore scale the capacitance by 1.12 and
0.88 through their ``*C_UNIT`` line, as sign-off's extraction does, and leave
resistance nominal. The first version of the target extracted in the layout
tool with the flow platform's rules, which gave a third of the kit's
resistance on long wires (609 against 1,738 ohm on a clock trunk), and the
layout tool's own extraction with the kit's rules read internal paths up to
0.09 ns slower than OpenROAD's on the same layout. Models written by
OpenROAD itself were tried too: their port figures differed from the block's
own timing by up to 0.17 ns, so the layout tool writes them.

===========================  ============  ===============================================
File                         Size (bytes)  Contents
===========================  ============  ===============================================
``rdo_top.gds``              159,300,284   the flow's ``6_final.gds``, copied
``rdo_top.lef``              426,871       abstract, 731 signal pins, VDD and VSS taps
``rdo_top.v``                20,189,589    netlist without supplies
``rdo_top_pg.v``             41,091,902    netlist with supplies, every cell
``lib/rdo_top_slow_...lib``  2,514,334     model at slow_1p08V_125C
``lib/rdo_top_typ_...lib``   2,516,023     model at typ_1p20V_25C
``lib/rdo_top_fast_...lib``  2,519,539     model at fast_1p32V_m40C
``spef/slow_...spef``        131,673,354   C_UNIT 1.12 PF
``spef/typ_...spef``         131,673,351   C_UNIT 1 PF
``spef/fast_...spef``        131,673,354   C_UNIT 0.88 PF
``sdc/rdo_top_func.sdc``     392,144       functional mode as applied
``sdc/rdo_top_shift.sdc``    398,212       scan shift as applied
``sdc/rdo_top_capture.sdc``  398,212       scan capture as applied
``sdc/rdo_top_model.sdc``    3,589         the functional SDC the models were written from
===========================  ============  ===============================================

The whole target took 5 minutes 59 s (layout 1 s, each corner's extraction 58
to 77 s and its model 12 to 19 s, each mode 4 to 6 s). Each model session
reports the block's worst slack in the functional mode on the layout tool's
timer:

================  ==============  =============
Corner            worst setup     worst hold
================  ==============  =============
slow_1p08V_125C   +0.065 ns       +0.131 ns
typ_1p20V_25C     +0.803 ns       +0.031 ns
fast_1p32V_m40C   +1.213 ns       -0.017 ns
================  ==============  =============

Sign-off times the same layout at +0.031 ns of setup (slow) and +0.052 ns of
hold (fast). The layout tool's timer reads the fast hold 0.07 ns lower on the
same SPEF; the model's port arcs are not affected, but a top that times the
block flat with this timer would see that hold path.

Readback
--------

``make views-check`` loads, in a fresh OpenROAD session for each corner, the
technology LEF, the abstract and that corner's model as a macro, and holds
them to the netlists' ports. It then instantiates the macro in a top of its own
and times a few ports with ``scripts/views_readback.sdc``: the clocks at their
ports, the functional case analysis, the 5% derates, and zero input and output
delays at the clock edge. The layout tool times the routed block with the same
SDC, the slow Liberty and the slow SPEF. ::

    readback pins: netlist 731, LEF 731 and supplies VDD VSS, Liberty 731 and supplies VDD VSS; obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    READBACK PASS: 12 port figures in build/rdo/views/check/slow_1p08V_125C.figures
    VIEWS COMPARE PASS: 24 figures within 0.01 ns, 741 pin shapes equal
    SDC READ PASS: build/rdo/views/sdc/rdo_top_func.sdc

An input's setup is the period less its setup slack, and its hold the negative
hold slack. An output's clock-to-output is the period less its setup slack
(latest) and its hold slack (earliest). All times are from the clock port's
edge, so they include the tree. Some of the figures in ns:

==============  =====  ===================  ======  ==========  ==========  ==========
Port            Clock  Figure               Block   Slow model  Typ model   Fast model
==============  =====  ===================  ======  ==========  ==========  ==========
ro_ready        clk    setup                0.141   0.141       -0.086      -0.164
ro_ready        clk    hold                 1.107   1.107       0.844       0.684
col_valid[0]    clk    setup                -0.931  -0.931      -0.694      -0.539
apb_psel        pclk   setup                0.994   0.994       0.562       0.333
ro_valid        clk    clock-to-output max  4.397   4.398       2.789       1.860
ro_valid        clk    clock-to-output min  3.743   3.742       2.345       1.577
col_credit[0]   clk    clock-to-output max  3.615   3.618       2.345       1.617
apb_pready      pclk   clock-to-output max  1.572   1.573       0.988       0.653
==============  =====  ===================  ======  ==========  ==========  ==========

The slow model gave all 24 figures of the routed block within 4 ps, and every
clock-to-output grows from the fast to the typical to the slow model. The 741
pin shapes of the abstract equal the routed block's terminals, layer and box.
Each mode's written SDC reads on the netlist, and ``check_setup`` lists only
``presetn`` and ``rst_n`` without an input delay, which the source
constraints bound by ``set_max_delay`` alone. The reference register that the
written SDC fixes for the port budgets was checked against the registers'
mean arrival on the first version of the target only (2 ps apart then).

``make views-check-bad`` runs the same checks on ``tests/cases/views_bad``,
and each fails::

    READBACK FAIL: LEF pin VSS is USE POWER, not GROUND
    READBACK FAIL: LEF has no obstruction on TopMetal2
    READBACK FAIL: Liberty pin y is input, the netlist's port is output
    VIEWS COMPARE FAIL: ro_ready setup: slow model 0.3971 ns, block 0.2971 ns
    VIEWS COMPARE FAIL: ro_valid clock_to_output_max: not fast < typ < slow (4.2740, 2.6000, 4.2740 ns)
    SDC READ FAIL: tests/cases/views_bad/rdo_top_func.sdc: [WARNING STA-0366] port 'scan_en' not found.

Not checked
-----------

The models leave out exceptions with ``-through`` or ``-to`` (the layout
tool's warning). In the functional SDC these are the bounds on the crossings
between ``clk`` and ``pclk``, so an arc whose path crosses the clocks may be
tighter in a model than in the block. That was not looked into. The
abstract's TopMetal2 obstruction covers the taps too, and whether a top's grid
joins them from the die edge was not tried. The figures are compared at the
slow corner alone, no model is written for the shift and capture modes, and the
views are not part of CI.

Views of the routed block and their readback
============================================

The chip takes the block as a hard macro, so it needs the block's abstract,
timing models and parasitics beside the GDS. ``make views`` writes them from
the final database (``6_final.odb``) alone into ``build/rdo/views/``. The run
recorded here is on commit cf03615, with the routed build in this build folder.

How the views are written
-------------------------

Each view comes from its own session of the layout tool on four threads:

* the abstract (``write_abstract_lef -bloat_occupied_layers``), which blocks
  each layer in use, Metal1 to TopMetal2, over the whole die and keeps the ten
  TopMetal2 taps as ``VDD`` (USE POWER) and ``VSS`` (USE GROUND) pins, and the
  netlists with and without supplies (the one without leaves out fill, decap
  and antenna cells and equals the flow's ``6_final.v``),
* one session for each corner: extraction with the platform's rules, the SPEF,
  and the timing model (``write_timing_model``) with that corner's cell and
  SRAM Liberty. Only one corner is loaded in a session, because with several
  the fast model would carry the slow clock-to-output and hide hold misses at
  the top,
* one session for each mode (func, shift, capture), which reads the mode's SDC
  with the tree built and both extracted corners loaded, and writes it back
  with ``write_sdc``. The port delays then count from a fixed register pin and
  need no helper script at the top.

The models are written from the functional SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` would count the
clock port's driving cell into every arc. The platform has one set of
extraction rules, at nominal RC. The slow and fast SPEF therefore scale the
capacitance by 1.12 and 0.88 through their ``*C_UNIT`` line, as sign-off's
extraction does, and leave resistance nominal.

==========================  ============  ===========================================
File                        Size (bytes)  Contents
==========================  ============  ===========================================
``rdo_top.gds``             157,891,200   the flow's ``6_final.gds``, copied
``rdo_top.lef``             405,043       abstract, 731 signal pins, VDD and VSS taps
``rdo_top.v``               19,886,033    netlist without supplies
``rdo_top_pg.v``            41,257,309    netlist with supplies, every cell
``lib/rdo_top_slow_...lib`` 2,459,565     model at slow_1p08V_125C
``lib/rdo_top_typ_...lib``  2,461,451     model at typ_1p20V_25C
``lib/rdo_top_fast_...lib`` 2,463,782     model at fast_1p32V_m40C
``spef/slow_...spef``       184,017,939   C_UNIT 1.12 PF
``spef/typ_...spef``        184,017,942   C_UNIT 1 PF
``spef/fast_...spef``       184,017,930   C_UNIT 0.88 PF
``sdc/rdo_top_func.sdc``    398,090       functional mode as applied
``sdc/rdo_top_shift.sdc``   404,158       scan shift as applied
``sdc/rdo_top_capture.sdc`` 404,158       scan capture as applied
``sdc/rdo_top_model.sdc``   3,589         the functional SDC the models were written from
==========================  ============  ===========================================

The whole target took 67 s (layout 1 s, each corner 15 to 16 s, each mode 5 to
7 s). Each corner session reports the block's worst slack in the functional
mode, and its model gives the clock figures below (``clk`` alone):

================  ==============  =============  ==============  =======================
Corner            worst setup     worst hold     minimum period  clock tree path min/max
================  ==============  =============  ==============  =======================
slow_1p08V_125C   -0.099 ns       +0.233 ns      6.350 ns        1.591 / 2.249 ns
typ_1p20V_25C     +0.724 ns       +0.154 ns      4.000 ns        1.000 / 1.416 ns
fast_1p32V_m40C   +1.146 ns       +0.053 ns      2.664 ns        0.672 / 0.963 ns
================  ==============  =============  ==============  =======================

The slow setup miss is one register path into
``g_bank[11].u_bank.g_lane[0].u_lane.discard``. OpenROAD reads the same -0.099
ns on the written netlist and the slow SPEF, so the model holds it as a
minimum period of 6.350 ns, over the 6.25 ns clock. A top that reads the slow
model will report that miss.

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
ro_ready        clk    setup                0.297   0.297       0.073       -0.012
ro_ready        clk    hold                 0.887   0.887       0.632       0.489
col_valid[0]    clk    setup                -0.961  -0.961      -0.629      -0.453
apb_psel        pclk   setup                1.029   1.029       0.585       0.350
ro_valid        clk    clock-to-output max  4.272   4.274       2.628       1.698
ro_valid        clk    clock-to-output min  3.633   3.632       2.213       1.445
col_credit[0]   clk    clock-to-output max  3.563   3.565       2.243       1.502
apb_pready      pclk   clock-to-output max  1.667   1.669       1.038       0.677
==============  =====  ===================  ======  ==========  ==========  ==========

The slow model gave all 24 figures of the routed block within 3 ps, and every
clock-to-output grows from the fast to the typical to the slow model. The 741
pin shapes of the abstract equal the routed block's terminals, layer and box.
Each mode's written SDC reads on the netlist without a warning, and
``check_setup`` lists only ``presetn`` and ``rst_n`` without an input delay,
which the source constraints bound by ``set_max_delay`` alone.

The written SDC fixes the reference register that the port helper picks with
the slow and fast corners loaded together
(``g_bank[12].u_bank.g_lane[0].u_lane.u_free_queue.g_entry[1].data[4]`` for
``clk``). Sign-off picks its own register at each corner alone. In OpenROAD on
the written netlist and each corner's SPEF, the fixed register's clock arrives
at 2.271 ns (slow) and 0.963 ns (fast), midway between early and late, against
a mean over the registers of 2.272 and 0.962 ns, so the port budgets move by
2 ps at most.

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

Runs
====

Each run is from ``make place`` and ``make timing``, at the slow corner with
ideal clocks. Area is the standard cell area after detailed placement.

========================  ==========  =========  =========  =========  ========  ====  ===========================
Run                       stage       WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC   area
========================  ==========  =========  =========  =========  ========  ====  ===========================
fences.rst (1)            global pl.  none       none       none       none      none  placeholder bank
fences.rst (2)            global pl.  none       none       none       none      none  placeholder bank
lift_regions.rst          placed      -10.213    -53059     not read   not read  none  placeholder bank
lift_regions.rst (fixed)  placed      0.050      0.000      not read   not read  none  placeholder bank
supply_taps.rst           floorplan   none       none       none       none      none  placeholder bank
real_bank.rst             placed      0.121      0.000      -0.615     0.096     none  3,794,405 um2 with SRAMs, 70%
========================  ==========  =========  =========  =========  ========  ====  ===========================

No run has reached routing, so no DRC count exists yet. ``early_ports.rst``
records the early sign-off run on the placed design of ``real_bank.rst``.
``layout_place.png`` shows that placement.

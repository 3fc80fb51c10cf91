Runs
====

Layout runs of the block at full size (16 banks, 20 SRAMs), slow corner with
5% derates and 190 ps setup uncertainty, ideal clocks up to placement. Hold is
read before the clock tree and only shows what the tree stage must repair.
Routing has not been run yet, so overflow and DRC are not known. Area is the
standard cell area at placement.

================  ===========  =========  ==========  ==========  ========  =====  ============  ========================
Run               Stage        WNS (ns)   TNS (ns)    Hold (ns)   Overflow  DRC    Area (mm2)    Record
================  ===========  =========  ==========  ==========  ========  =====  ============  ========================
fences            global pl.   --         --          --          --        --     --            ``fences.rst``
south band        global pl.   --         --          --          --        --     --            ``fences.rst``
regions kept      placement    -10.213    -53059      -0.715      --        --     --            ``lift_regions.rst``
regions lifted    placement    -0.631     -50.2       -0.679      --        --     --            ``lift_regions.rst``
scan_en bound     placement    0.050      0.000       -0.689      --        --     2.99          ``lift_regions.rst``
supply taps       floorplan    --         --          --          --        --     --            ``supply_taps.rst``
first bank RTL    placement    0.157      0.000       -0.629      --        --     2.04          ``first_rtl.rst``
================  ===========  =========  ==========  ==========  ========  =====  ============  ========================

The first six runs had a placeholder in place of the bank RTL, which was not yet
written. ``rdo_place.png`` shows the placed block of the last run.

.. Written by scripts/pin_orders.py (make pin-orders) from build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def (sha256 86af43f14a32). Do not edit.

===  =========  =====  ========  ======  =============
Net  Layer      Edge   x (um)    y (um)  Size (um)
===  =========  =====  ========  ======  =============
VDD  TopMetal2  south  181.720   6.000   12.00 x 12.00
VSS  TopMetal2  south  631.720   6.000   12.00 x 12.00
VDD  TopMetal2  south  981.720   6.000   12.00 x 12.00
VSS  TopMetal2  south  1431.720  6.000   12.00 x 12.00
VDD  TopMetal2  south  1781.720  6.000   12.00 x 12.00
VSS  TopMetal2  south  2231.720  6.000   12.00 x 12.00
VDD  TopMetal2  south  2581.720  6.000   12.00 x 12.00
VSS  TopMetal2  south  3031.720  6.000   12.00 x 12.00
VDD  TopMetal2  south  3381.720  6.000   12.00 x 12.00
VSS  TopMetal2  south  3831.720  6.000   12.00 x 12.00
===  =========  =====  ========  ======  =============

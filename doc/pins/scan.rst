.. Written by scripts/pin_orders.py (make pin-orders) from build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def (sha256 86af43f14a32). Do not edit.

================  ======  ========  ==========
Pin               Layer   x (um)    Pitch (um)
================  ======  ========  ==========
``scan_in[0]``    Metal2  710.400
``scan_out[0]``   Metal2  712.800   2.400
``scan_in[1]``    Metal2  715.200   2.400
``scan_out[1]``   Metal2  717.600   2.400
``scan_in[2]``    Metal2  720.000   2.400
``scan_out[2]``   Metal2  722.400   2.400
``scan_in[3]``    Metal2  724.800   2.400
``scan_out[3]``   Metal2  727.200   2.400
``scan_in[4]``    Metal2  1654.080  926.880
``scan_out[4]``   Metal2  1656.480  2.400
``scan_in[5]``    Metal2  1658.880  2.400
``scan_out[5]``   Metal2  1661.280  2.400
``scan_in[6]``    Metal2  1663.680  2.400
``scan_out[6]``   Metal2  1666.080  2.400
``scan_in[7]``    Metal2  1668.480  2.400
``scan_out[7]``   Metal2  1670.880  2.400
``scan_in[8]``    Metal2  2597.760  926.880
``scan_out[8]``   Metal2  2600.160  2.400
``scan_in[9]``    Metal2  2602.560  2.400
``scan_out[9]``   Metal2  2604.960  2.400
``scan_in[10]``   Metal2  2607.360  2.400
``scan_out[10]``  Metal2  2609.760  2.400
``scan_in[11]``   Metal2  2612.160  2.400
``scan_out[11]``  Metal2  2614.560  2.400
``scan_in[12]``   Metal2  3541.920  927.360
``scan_out[12]``  Metal2  3544.320  2.400
``scan_in[13]``   Metal2  3546.720  2.400
``scan_out[13]``  Metal2  3549.120  2.400
``scan_in[14]``   Metal2  3551.520  2.400
``scan_out[14]``  Metal2  3553.920  2.400
``scan_in[15]``   Metal2  3556.320  2.400
``scan_out[15]``  Metal2  3558.720  2.400
================  ======  ========  ==========

.. Written by scripts/pin_orders.py (make pin-orders) from build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def (sha256 86af43f14a32). Do not edit.

=====  ====  ===========  ===========  =============
Group  Pins  West x (um)  East x (um)  Centre x (um)
=====  ====  ===========  ===========  =============
tag    7     46.560       60.960       53.760
0      33    326.400      403.200      364.800
1      33    562.080      638.880      600.480
2      33    798.240      875.040      836.640
3      33    1033.920     1110.720     1072.320
4      33    1270.080     1346.880     1308.480
5      33    1506.240     1583.040     1544.640
6      33    1741.920     1818.720     1780.320
7      33    1978.080     2054.880     2016.480
8      33    2214.240     2291.040     2252.640
9      33    2449.920     2526.720     2488.320
10     33    2686.080     2762.880     2724.480
11     33    2921.760     2998.560     2960.160
12     33    3157.920     3234.720     3196.320
13     33    3393.600     3470.400     3432.000
14     33    3629.760     3706.560     3668.160
15     33    3865.440     3942.240     3903.840
=====  ====  ===========  ===========  =============

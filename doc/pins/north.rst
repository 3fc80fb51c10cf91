.. Written by scripts/pin_orders.py (make pin-orders) from build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def (sha256 86af43f14a32). Do not edit.

==================  ======  ======  ========  ==========
Pin                 Column  Layer   x (um)    Pitch (um)
==================  ======  ======  ========  ==========
``tag_valid``       tag     Metal2  46.560
``tag_id[0]``       tag     Metal2  48.960    2.400
``tag_id[1]``       tag     Metal2  51.360    2.400
``tag_id[2]``       tag     Metal2  53.760    2.400
``tag_id[3]``       tag     Metal2  56.160    2.400
``tag_id[4]``       tag     Metal2  58.560    2.400
``tag_id[5]``       tag     Metal2  60.960    2.400
``col_valid[0]``    0       Metal2  326.400   265.440
``col_eoe[0]``      0       Metal2  328.800   2.400
``col_tag[0]``      0       Metal2  331.200   2.400
``col_tag[1]``      0       Metal2  333.600   2.400
``col_tag[2]``      0       Metal2  336.000   2.400
``col_tag[3]``      0       Metal2  338.400   2.400
``col_tag[4]``      0       Metal2  340.800   2.400
``col_tag[5]``      0       Metal2  343.200   2.400
``col_hit[0]``      0       Metal2  345.600   2.400
``col_hit[1]``      0       Metal2  348.000   2.400
``col_hit[2]``      0       Metal2  350.400   2.400
``col_hit[3]``      0       Metal2  352.800   2.400
``col_hit[4]``      0       Metal2  355.200   2.400
``col_hit[5]``      0       Metal2  357.600   2.400
``col_hit[6]``      0       Metal2  360.000   2.400
``col_hit[7]``      0       Metal2  362.400   2.400
``col_hit[8]``      0       Metal2  364.800   2.400
``col_hit[9]``      0       Metal2  367.200   2.400
``col_hit[10]``     0       Metal2  369.600   2.400
``col_hit[11]``     0       Metal2  372.000   2.400
``col_hit[12]``     0       Metal2  374.400   2.400
``col_hit[13]``     0       Metal2  376.800   2.400
``col_hit[14]``     0       Metal2  379.200   2.400
``col_hit[15]``     0       Metal2  381.600   2.400
``col_hit[16]``     0       Metal2  384.000   2.400
``col_hit[17]``     0       Metal2  386.400   2.400
``col_hit[18]``     0       Metal2  388.800   2.400
``col_hit[19]``     0       Metal2  391.200   2.400
``col_hit[20]``     0       Metal2  393.600   2.400
``col_hit[21]``     0       Metal2  396.000   2.400
``col_hit[22]``     0       Metal2  398.400   2.400
``col_hit[23]``     0       Metal2  400.800   2.400
``col_credit[0]``   0       Metal2  403.200   2.400
``col_valid[1]``    1       Metal2  562.080   158.880
``col_eoe[1]``      1       Metal2  564.480   2.400
``col_tag[6]``      1       Metal2  566.880   2.400
``col_tag[7]``      1       Metal2  569.280   2.400
``col_tag[8]``      1       Metal2  571.680   2.400
``col_tag[9]``      1       Metal2  574.080   2.400
``col_tag[10]``     1       Metal2  576.480   2.400
``col_tag[11]``     1       Metal2  578.880   2.400
``col_hit[24]``     1       Metal2  581.280   2.400
``col_hit[25]``     1       Metal2  583.680   2.400
``col_hit[26]``     1       Metal2  586.080   2.400
``col_hit[27]``     1       Metal2  588.480   2.400
``col_hit[28]``     1       Metal2  590.880   2.400
``col_hit[29]``     1       Metal2  593.280   2.400
``col_hit[30]``     1       Metal2  595.680   2.400
``col_hit[31]``     1       Metal2  598.080   2.400
``col_hit[32]``     1       Metal2  600.480   2.400
``col_hit[33]``     1       Metal2  602.880   2.400
``col_hit[34]``     1       Metal2  605.280   2.400
``col_hit[35]``     1       Metal2  607.680   2.400
``col_hit[36]``     1       Metal2  610.080   2.400
``col_hit[37]``     1       Metal2  612.480   2.400
``col_hit[38]``     1       Metal2  614.880   2.400
``col_hit[39]``     1       Metal2  617.280   2.400
``col_hit[40]``     1       Metal2  619.680   2.400
``col_hit[41]``     1       Metal2  622.080   2.400
``col_hit[42]``     1       Metal2  624.480   2.400
``col_hit[43]``     1       Metal2  626.880   2.400
``col_hit[44]``     1       Metal2  629.280   2.400
``col_hit[45]``     1       Metal2  631.680   2.400
``col_hit[46]``     1       Metal2  634.080   2.400
``col_hit[47]``     1       Metal2  636.480   2.400
``col_credit[1]``   1       Metal2  638.880   2.400
``col_valid[2]``    2       Metal2  798.240   159.360
``col_eoe[2]``      2       Metal2  800.640   2.400
``col_tag[12]``     2       Metal2  803.040   2.400
``col_tag[13]``     2       Metal2  805.440   2.400
``col_tag[14]``     2       Metal2  807.840   2.400
``col_tag[15]``     2       Metal2  810.240   2.400
``col_tag[16]``     2       Metal2  812.640   2.400
``col_tag[17]``     2       Metal2  815.040   2.400
``col_hit[48]``     2       Metal2  817.440   2.400
``col_hit[49]``     2       Metal2  819.840   2.400
``col_hit[50]``     2       Metal2  822.240   2.400
``col_hit[51]``     2       Metal2  824.640   2.400
``col_hit[52]``     2       Metal2  827.040   2.400
``col_hit[53]``     2       Metal2  829.440   2.400
``col_hit[54]``     2       Metal2  831.840   2.400
``col_hit[55]``     2       Metal2  834.240   2.400
``col_hit[56]``     2       Metal2  836.640   2.400
``col_hit[57]``     2       Metal2  839.040   2.400
``col_hit[58]``     2       Metal2  841.440   2.400
``col_hit[59]``     2       Metal2  843.840   2.400
``col_hit[60]``     2       Metal2  846.240   2.400
``col_hit[61]``     2       Metal2  848.640   2.400
``col_hit[62]``     2       Metal2  851.040   2.400
``col_hit[63]``     2       Metal2  853.440   2.400
``col_hit[64]``     2       Metal2  855.840   2.400
``col_hit[65]``     2       Metal2  858.240   2.400
``col_hit[66]``     2       Metal2  860.640   2.400
``col_hit[67]``     2       Metal2  863.040   2.400
``col_hit[68]``     2       Metal2  865.440   2.400
``col_hit[69]``     2       Metal2  867.840   2.400
``col_hit[70]``     2       Metal2  870.240   2.400
``col_hit[71]``     2       Metal2  872.640   2.400
``col_credit[2]``   2       Metal2  875.040   2.400
``col_valid[3]``    3       Metal2  1033.920  158.880
``col_eoe[3]``      3       Metal2  1036.320  2.400
``col_tag[18]``     3       Metal2  1038.720  2.400
``col_tag[19]``     3       Metal2  1041.120  2.400
``col_tag[20]``     3       Metal2  1043.520  2.400
``col_tag[21]``     3       Metal2  1045.920  2.400
``col_tag[22]``     3       Metal2  1048.320  2.400
``col_tag[23]``     3       Metal2  1050.720  2.400
``col_hit[72]``     3       Metal2  1053.120  2.400
``col_hit[73]``     3       Metal2  1055.520  2.400
``col_hit[74]``     3       Metal2  1057.920  2.400
``col_hit[75]``     3       Metal2  1060.320  2.400
``col_hit[76]``     3       Metal2  1062.720  2.400
``col_hit[77]``     3       Metal2  1065.120  2.400
``col_hit[78]``     3       Metal2  1067.520  2.400
``col_hit[79]``     3       Metal2  1069.920  2.400
``col_hit[80]``     3       Metal2  1072.320  2.400
``col_hit[81]``     3       Metal2  1074.720  2.400
``col_hit[82]``     3       Metal2  1077.120  2.400
``col_hit[83]``     3       Metal2  1079.520  2.400
``col_hit[84]``     3       Metal2  1081.920  2.400
``col_hit[85]``     3       Metal2  1084.320  2.400
``col_hit[86]``     3       Metal2  1086.720  2.400
``col_hit[87]``     3       Metal2  1089.120  2.400
``col_hit[88]``     3       Metal2  1091.520  2.400
``col_hit[89]``     3       Metal2  1093.920  2.400
``col_hit[90]``     3       Metal2  1096.320  2.400
``col_hit[91]``     3       Metal2  1098.720  2.400
``col_hit[92]``     3       Metal2  1101.120  2.400
``col_hit[93]``     3       Metal2  1103.520  2.400
``col_hit[94]``     3       Metal2  1105.920  2.400
``col_hit[95]``     3       Metal2  1108.320  2.400
``col_credit[3]``   3       Metal2  1110.720  2.400
``col_valid[4]``    4       Metal2  1270.080  159.360
``col_eoe[4]``      4       Metal2  1272.480  2.400
``col_tag[24]``     4       Metal2  1274.880  2.400
``col_tag[25]``     4       Metal2  1277.280  2.400
``col_tag[26]``     4       Metal2  1279.680  2.400
``col_tag[27]``     4       Metal2  1282.080  2.400
``col_tag[28]``     4       Metal2  1284.480  2.400
``col_tag[29]``     4       Metal2  1286.880  2.400
``col_hit[96]``     4       Metal2  1289.280  2.400
``col_hit[97]``     4       Metal2  1291.680  2.400
``col_hit[98]``     4       Metal2  1294.080  2.400
``col_hit[99]``     4       Metal2  1296.480  2.400
``col_hit[100]``    4       Metal2  1298.880  2.400
``col_hit[101]``    4       Metal2  1301.280  2.400
``col_hit[102]``    4       Metal2  1303.680  2.400
``col_hit[103]``    4       Metal2  1306.080  2.400
``col_hit[104]``    4       Metal2  1308.480  2.400
``col_hit[105]``    4       Metal2  1310.880  2.400
``col_hit[106]``    4       Metal2  1313.280  2.400
``col_hit[107]``    4       Metal2  1315.680  2.400
``col_hit[108]``    4       Metal2  1318.080  2.400
``col_hit[109]``    4       Metal2  1320.480  2.400
``col_hit[110]``    4       Metal2  1322.880  2.400
``col_hit[111]``    4       Metal2  1325.280  2.400
``col_hit[112]``    4       Metal2  1327.680  2.400
``col_hit[113]``    4       Metal2  1330.080  2.400
``col_hit[114]``    4       Metal2  1332.480  2.400
``col_hit[115]``    4       Metal2  1334.880  2.400
``col_hit[116]``    4       Metal2  1337.280  2.400
``col_hit[117]``    4       Metal2  1339.680  2.400
``col_hit[118]``    4       Metal2  1342.080  2.400
``col_hit[119]``    4       Metal2  1344.480  2.400
``col_credit[4]``   4       Metal2  1346.880  2.400
``col_valid[5]``    5       Metal2  1506.240  159.360
``col_eoe[5]``      5       Metal2  1508.640  2.400
``col_tag[30]``     5       Metal2  1511.040  2.400
``col_tag[31]``     5       Metal2  1513.440  2.400
``col_tag[32]``     5       Metal2  1515.840  2.400
``col_tag[33]``     5       Metal2  1518.240  2.400
``col_tag[34]``     5       Metal2  1520.640  2.400
``col_tag[35]``     5       Metal2  1523.040  2.400
``col_hit[120]``    5       Metal2  1525.440  2.400
``col_hit[121]``    5       Metal2  1527.840  2.400
``col_hit[122]``    5       Metal2  1530.240  2.400
``col_hit[123]``    5       Metal2  1532.640  2.400
``col_hit[124]``    5       Metal2  1535.040  2.400
``col_hit[125]``    5       Metal2  1537.440  2.400
``col_hit[126]``    5       Metal2  1539.840  2.400
``col_hit[127]``    5       Metal2  1542.240  2.400
``col_hit[128]``    5       Metal2  1544.640  2.400
``col_hit[129]``    5       Metal2  1547.040  2.400
``col_hit[130]``    5       Metal2  1549.440  2.400
``col_hit[131]``    5       Metal2  1551.840  2.400
``col_hit[132]``    5       Metal2  1554.240  2.400
``col_hit[133]``    5       Metal2  1556.640  2.400
``col_hit[134]``    5       Metal2  1559.040  2.400
``col_hit[135]``    5       Metal2  1561.440  2.400
``col_hit[136]``    5       Metal2  1563.840  2.400
``col_hit[137]``    5       Metal2  1566.240  2.400
``col_hit[138]``    5       Metal2  1568.640  2.400
``col_hit[139]``    5       Metal2  1571.040  2.400
``col_hit[140]``    5       Metal2  1573.440  2.400
``col_hit[141]``    5       Metal2  1575.840  2.400
``col_hit[142]``    5       Metal2  1578.240  2.400
``col_hit[143]``    5       Metal2  1580.640  2.400
``col_credit[5]``   5       Metal2  1583.040  2.400
``col_valid[6]``    6       Metal2  1741.920  158.880
``col_eoe[6]``      6       Metal2  1744.320  2.400
``col_tag[36]``     6       Metal2  1746.720  2.400
``col_tag[37]``     6       Metal2  1749.120  2.400
``col_tag[38]``     6       Metal2  1751.520  2.400
``col_tag[39]``     6       Metal2  1753.920  2.400
``col_tag[40]``     6       Metal2  1756.320  2.400
``col_tag[41]``     6       Metal2  1758.720  2.400
``col_hit[144]``    6       Metal2  1761.120  2.400
``col_hit[145]``    6       Metal2  1763.520  2.400
``col_hit[146]``    6       Metal2  1765.920  2.400
``col_hit[147]``    6       Metal2  1768.320  2.400
``col_hit[148]``    6       Metal2  1770.720  2.400
``col_hit[149]``    6       Metal2  1773.120  2.400
``col_hit[150]``    6       Metal2  1775.520  2.400
``col_hit[151]``    6       Metal2  1777.920  2.400
``col_hit[152]``    6       Metal2  1780.320  2.400
``col_hit[153]``    6       Metal2  1782.720  2.400
``col_hit[154]``    6       Metal2  1785.120  2.400
``col_hit[155]``    6       Metal2  1787.520  2.400
``col_hit[156]``    6       Metal2  1789.920  2.400
``col_hit[157]``    6       Metal2  1792.320  2.400
``col_hit[158]``    6       Metal2  1794.720  2.400
``col_hit[159]``    6       Metal2  1797.120  2.400
``col_hit[160]``    6       Metal2  1799.520  2.400
``col_hit[161]``    6       Metal2  1801.920  2.400
``col_hit[162]``    6       Metal2  1804.320  2.400
``col_hit[163]``    6       Metal2  1806.720  2.400
``col_hit[164]``    6       Metal2  1809.120  2.400
``col_hit[165]``    6       Metal2  1811.520  2.400
``col_hit[166]``    6       Metal2  1813.920  2.400
``col_hit[167]``    6       Metal2  1816.320  2.400
``col_credit[6]``   6       Metal2  1818.720  2.400
``col_valid[7]``    7       Metal2  1978.080  159.360
``col_eoe[7]``      7       Metal2  1980.480  2.400
``col_tag[42]``     7       Metal2  1982.880  2.400
``col_tag[43]``     7       Metal2  1985.280  2.400
``col_tag[44]``     7       Metal2  1987.680  2.400
``col_tag[45]``     7       Metal2  1990.080  2.400
``col_tag[46]``     7       Metal2  1992.480  2.400
``col_tag[47]``     7       Metal2  1994.880  2.400
``col_hit[168]``    7       Metal2  1997.280  2.400
``col_hit[169]``    7       Metal2  1999.680  2.400
``col_hit[170]``    7       Metal2  2002.080  2.400
``col_hit[171]``    7       Metal2  2004.480  2.400
``col_hit[172]``    7       Metal2  2006.880  2.400
``col_hit[173]``    7       Metal2  2009.280  2.400
``col_hit[174]``    7       Metal2  2011.680  2.400
``col_hit[175]``    7       Metal2  2014.080  2.400
``col_hit[176]``    7       Metal2  2016.480  2.400
``col_hit[177]``    7       Metal2  2018.880  2.400
``col_hit[178]``    7       Metal2  2021.280  2.400
``col_hit[179]``    7       Metal2  2023.680  2.400
``col_hit[180]``    7       Metal2  2026.080  2.400
``col_hit[181]``    7       Metal2  2028.480  2.400
``col_hit[182]``    7       Metal2  2030.880  2.400
``col_hit[183]``    7       Metal2  2033.280  2.400
``col_hit[184]``    7       Metal2  2035.680  2.400
``col_hit[185]``    7       Metal2  2038.080  2.400
``col_hit[186]``    7       Metal2  2040.480  2.400
``col_hit[187]``    7       Metal2  2042.880  2.400
``col_hit[188]``    7       Metal2  2045.280  2.400
``col_hit[189]``    7       Metal2  2047.680  2.400
``col_hit[190]``    7       Metal2  2050.080  2.400
``col_hit[191]``    7       Metal2  2052.480  2.400
``col_credit[7]``   7       Metal2  2054.880  2.400
``col_valid[8]``    8       Metal2  2214.240  159.360
``col_eoe[8]``      8       Metal2  2216.640  2.400
``col_tag[48]``     8       Metal2  2219.040  2.400
``col_tag[49]``     8       Metal2  2221.440  2.400
``col_tag[50]``     8       Metal2  2223.840  2.400
``col_tag[51]``     8       Metal2  2226.240  2.400
``col_tag[52]``     8       Metal2  2228.640  2.400
``col_tag[53]``     8       Metal2  2231.040  2.400
``col_hit[192]``    8       Metal2  2233.440  2.400
``col_hit[193]``    8       Metal2  2235.840  2.400
``col_hit[194]``    8       Metal2  2238.240  2.400
``col_hit[195]``    8       Metal2  2240.640  2.400
``col_hit[196]``    8       Metal2  2243.040  2.400
``col_hit[197]``    8       Metal2  2245.440  2.400
``col_hit[198]``    8       Metal2  2247.840  2.400
``col_hit[199]``    8       Metal2  2250.240  2.400
``col_hit[200]``    8       Metal2  2252.640  2.400
``col_hit[201]``    8       Metal2  2255.040  2.400
``col_hit[202]``    8       Metal2  2257.440  2.400
``col_hit[203]``    8       Metal2  2259.840  2.400
``col_hit[204]``    8       Metal2  2262.240  2.400
``col_hit[205]``    8       Metal2  2264.640  2.400
``col_hit[206]``    8       Metal2  2267.040  2.400
``col_hit[207]``    8       Metal2  2269.440  2.400
``col_hit[208]``    8       Metal2  2271.840  2.400
``col_hit[209]``    8       Metal2  2274.240  2.400
``col_hit[210]``    8       Metal2  2276.640  2.400
``col_hit[211]``    8       Metal2  2279.040  2.400
``col_hit[212]``    8       Metal2  2281.440  2.400
``col_hit[213]``    8       Metal2  2283.840  2.400
``col_hit[214]``    8       Metal2  2286.240  2.400
``col_hit[215]``    8       Metal2  2288.640  2.400
``col_credit[8]``   8       Metal2  2291.040  2.400
``col_valid[9]``    9       Metal2  2449.920  158.880
``col_eoe[9]``      9       Metal2  2452.320  2.400
``col_tag[54]``     9       Metal2  2454.720  2.400
``col_tag[55]``     9       Metal2  2457.120  2.400
``col_tag[56]``     9       Metal2  2459.520  2.400
``col_tag[57]``     9       Metal2  2461.920  2.400
``col_tag[58]``     9       Metal2  2464.320  2.400
``col_tag[59]``     9       Metal2  2466.720  2.400
``col_hit[216]``    9       Metal2  2469.120  2.400
``col_hit[217]``    9       Metal2  2471.520  2.400
``col_hit[218]``    9       Metal2  2473.920  2.400
``col_hit[219]``    9       Metal2  2476.320  2.400
``col_hit[220]``    9       Metal2  2478.720  2.400
``col_hit[221]``    9       Metal2  2481.120  2.400
``col_hit[222]``    9       Metal2  2483.520  2.400
``col_hit[223]``    9       Metal2  2485.920  2.400
``col_hit[224]``    9       Metal2  2488.320  2.400
``col_hit[225]``    9       Metal2  2490.720  2.400
``col_hit[226]``    9       Metal2  2493.120  2.400
``col_hit[227]``    9       Metal2  2495.520  2.400
``col_hit[228]``    9       Metal2  2497.920  2.400
``col_hit[229]``    9       Metal2  2500.320  2.400
``col_hit[230]``    9       Metal2  2502.720  2.400
``col_hit[231]``    9       Metal2  2505.120  2.400
``col_hit[232]``    9       Metal2  2507.520  2.400
``col_hit[233]``    9       Metal2  2509.920  2.400
``col_hit[234]``    9       Metal2  2512.320  2.400
``col_hit[235]``    9       Metal2  2514.720  2.400
``col_hit[236]``    9       Metal2  2517.120  2.400
``col_hit[237]``    9       Metal2  2519.520  2.400
``col_hit[238]``    9       Metal2  2521.920  2.400
``col_hit[239]``    9       Metal2  2524.320  2.400
``col_credit[9]``   9       Metal2  2526.720  2.400
``col_valid[10]``   10      Metal2  2686.080  159.360
``col_eoe[10]``     10      Metal2  2688.480  2.400
``col_tag[60]``     10      Metal2  2690.880  2.400
``col_tag[61]``     10      Metal2  2693.280  2.400
``col_tag[62]``     10      Metal2  2695.680  2.400
``col_tag[63]``     10      Metal2  2698.080  2.400
``col_tag[64]``     10      Metal2  2700.480  2.400
``col_tag[65]``     10      Metal2  2702.880  2.400
``col_hit[240]``    10      Metal2  2705.280  2.400
``col_hit[241]``    10      Metal2  2707.680  2.400
``col_hit[242]``    10      Metal2  2710.080  2.400
``col_hit[243]``    10      Metal2  2712.480  2.400
``col_hit[244]``    10      Metal2  2714.880  2.400
``col_hit[245]``    10      Metal2  2717.280  2.400
``col_hit[246]``    10      Metal2  2719.680  2.400
``col_hit[247]``    10      Metal2  2722.080  2.400
``col_hit[248]``    10      Metal2  2724.480  2.400
``col_hit[249]``    10      Metal2  2726.880  2.400
``col_hit[250]``    10      Metal2  2729.280  2.400
``col_hit[251]``    10      Metal2  2731.680  2.400
``col_hit[252]``    10      Metal2  2734.080  2.400
``col_hit[253]``    10      Metal2  2736.480  2.400
``col_hit[254]``    10      Metal2  2738.880  2.400
``col_hit[255]``    10      Metal2  2741.280  2.400
``col_hit[256]``    10      Metal2  2743.680  2.400
``col_hit[257]``    10      Metal2  2746.080  2.400
``col_hit[258]``    10      Metal2  2748.480  2.400
``col_hit[259]``    10      Metal2  2750.880  2.400
``col_hit[260]``    10      Metal2  2753.280  2.400
``col_hit[261]``    10      Metal2  2755.680  2.400
``col_hit[262]``    10      Metal2  2758.080  2.400
``col_hit[263]``    10      Metal2  2760.480  2.400
``col_credit[10]``  10      Metal2  2762.880  2.400
``col_valid[11]``   11      Metal2  2921.760  158.880
``col_eoe[11]``     11      Metal2  2924.160  2.400
``col_tag[66]``     11      Metal2  2926.560  2.400
``col_tag[67]``     11      Metal2  2928.960  2.400
``col_tag[68]``     11      Metal2  2931.360  2.400
``col_tag[69]``     11      Metal2  2933.760  2.400
``col_tag[70]``     11      Metal2  2936.160  2.400
``col_tag[71]``     11      Metal2  2938.560  2.400
``col_hit[264]``    11      Metal2  2940.960  2.400
``col_hit[265]``    11      Metal2  2943.360  2.400
``col_hit[266]``    11      Metal2  2945.760  2.400
``col_hit[267]``    11      Metal2  2948.160  2.400
``col_hit[268]``    11      Metal2  2950.560  2.400
``col_hit[269]``    11      Metal2  2952.960  2.400
``col_hit[270]``    11      Metal2  2955.360  2.400
``col_hit[271]``    11      Metal2  2957.760  2.400
``col_hit[272]``    11      Metal2  2960.160  2.400
``col_hit[273]``    11      Metal2  2962.560  2.400
``col_hit[274]``    11      Metal2  2964.960  2.400
``col_hit[275]``    11      Metal2  2967.360  2.400
``col_hit[276]``    11      Metal2  2969.760  2.400
``col_hit[277]``    11      Metal2  2972.160  2.400
``col_hit[278]``    11      Metal2  2974.560  2.400
``col_hit[279]``    11      Metal2  2976.960  2.400
``col_hit[280]``    11      Metal2  2979.360  2.400
``col_hit[281]``    11      Metal2  2981.760  2.400
``col_hit[282]``    11      Metal2  2984.160  2.400
``col_hit[283]``    11      Metal2  2986.560  2.400
``col_hit[284]``    11      Metal2  2988.960  2.400
``col_hit[285]``    11      Metal2  2991.360  2.400
``col_hit[286]``    11      Metal2  2993.760  2.400
``col_hit[287]``    11      Metal2  2996.160  2.400
``col_credit[11]``  11      Metal2  2998.560  2.400
``col_valid[12]``   12      Metal2  3157.920  159.360
``col_eoe[12]``     12      Metal2  3160.320  2.400
``col_tag[72]``     12      Metal2  3162.720  2.400
``col_tag[73]``     12      Metal2  3165.120  2.400
``col_tag[74]``     12      Metal2  3167.520  2.400
``col_tag[75]``     12      Metal2  3169.920  2.400
``col_tag[76]``     12      Metal2  3172.320  2.400
``col_tag[77]``     12      Metal2  3174.720  2.400
``col_hit[288]``    12      Metal2  3177.120  2.400
``col_hit[289]``    12      Metal2  3179.520  2.400
``col_hit[290]``    12      Metal2  3181.920  2.400
``col_hit[291]``    12      Metal2  3184.320  2.400
``col_hit[292]``    12      Metal2  3186.720  2.400
``col_hit[293]``    12      Metal2  3189.120  2.400
``col_hit[294]``    12      Metal2  3191.520  2.400
``col_hit[295]``    12      Metal2  3193.920  2.400
``col_hit[296]``    12      Metal2  3196.320  2.400
``col_hit[297]``    12      Metal2  3198.720  2.400
``col_hit[298]``    12      Metal2  3201.120  2.400
``col_hit[299]``    12      Metal2  3203.520  2.400
``col_hit[300]``    12      Metal2  3205.920  2.400
``col_hit[301]``    12      Metal2  3208.320  2.400
``col_hit[302]``    12      Metal2  3210.720  2.400
``col_hit[303]``    12      Metal2  3213.120  2.400
``col_hit[304]``    12      Metal2  3215.520  2.400
``col_hit[305]``    12      Metal2  3217.920  2.400
``col_hit[306]``    12      Metal2  3220.320  2.400
``col_hit[307]``    12      Metal2  3222.720  2.400
``col_hit[308]``    12      Metal2  3225.120  2.400
``col_hit[309]``    12      Metal2  3227.520  2.400
``col_hit[310]``    12      Metal2  3229.920  2.400
``col_hit[311]``    12      Metal2  3232.320  2.400
``col_credit[12]``  12      Metal2  3234.720  2.400
``col_valid[13]``   13      Metal2  3393.600  158.880
``col_eoe[13]``     13      Metal2  3396.000  2.400
``col_tag[78]``     13      Metal2  3398.400  2.400
``col_tag[79]``     13      Metal2  3400.800  2.400
``col_tag[80]``     13      Metal2  3403.200  2.400
``col_tag[81]``     13      Metal2  3405.600  2.400
``col_tag[82]``     13      Metal2  3408.000  2.400
``col_tag[83]``     13      Metal2  3410.400  2.400
``col_hit[312]``    13      Metal2  3412.800  2.400
``col_hit[313]``    13      Metal2  3415.200  2.400
``col_hit[314]``    13      Metal2  3417.600  2.400
``col_hit[315]``    13      Metal2  3420.000  2.400
``col_hit[316]``    13      Metal2  3422.400  2.400
``col_hit[317]``    13      Metal2  3424.800  2.400
``col_hit[318]``    13      Metal2  3427.200  2.400
``col_hit[319]``    13      Metal2  3429.600  2.400
``col_hit[320]``    13      Metal2  3432.000  2.400
``col_hit[321]``    13      Metal2  3434.400  2.400
``col_hit[322]``    13      Metal2  3436.800  2.400
``col_hit[323]``    13      Metal2  3439.200  2.400
``col_hit[324]``    13      Metal2  3441.600  2.400
``col_hit[325]``    13      Metal2  3444.000  2.400
``col_hit[326]``    13      Metal2  3446.400  2.400
``col_hit[327]``    13      Metal2  3448.800  2.400
``col_hit[328]``    13      Metal2  3451.200  2.400
``col_hit[329]``    13      Metal2  3453.600  2.400
``col_hit[330]``    13      Metal2  3456.000  2.400
``col_hit[331]``    13      Metal2  3458.400  2.400
``col_hit[332]``    13      Metal2  3460.800  2.400
``col_hit[333]``    13      Metal2  3463.200  2.400
``col_hit[334]``    13      Metal2  3465.600  2.400
``col_hit[335]``    13      Metal2  3468.000  2.400
``col_credit[13]``  13      Metal2  3470.400  2.400
``col_valid[14]``   14      Metal2  3629.760  159.360
``col_eoe[14]``     14      Metal2  3632.160  2.400
``col_tag[84]``     14      Metal2  3634.560  2.400
``col_tag[85]``     14      Metal2  3636.960  2.400
``col_tag[86]``     14      Metal2  3639.360  2.400
``col_tag[87]``     14      Metal2  3641.760  2.400
``col_tag[88]``     14      Metal2  3644.160  2.400
``col_tag[89]``     14      Metal2  3646.560  2.400
``col_hit[336]``    14      Metal2  3648.960  2.400
``col_hit[337]``    14      Metal2  3651.360  2.400
``col_hit[338]``    14      Metal2  3653.760  2.400
``col_hit[339]``    14      Metal2  3656.160  2.400
``col_hit[340]``    14      Metal2  3658.560  2.400
``col_hit[341]``    14      Metal2  3660.960  2.400
``col_hit[342]``    14      Metal2  3663.360  2.400
``col_hit[343]``    14      Metal2  3665.760  2.400
``col_hit[344]``    14      Metal2  3668.160  2.400
``col_hit[345]``    14      Metal2  3670.560  2.400
``col_hit[346]``    14      Metal2  3672.960  2.400
``col_hit[347]``    14      Metal2  3675.360  2.400
``col_hit[348]``    14      Metal2  3677.760  2.400
``col_hit[349]``    14      Metal2  3680.160  2.400
``col_hit[350]``    14      Metal2  3682.560  2.400
``col_hit[351]``    14      Metal2  3684.960  2.400
``col_hit[352]``    14      Metal2  3687.360  2.400
``col_hit[353]``    14      Metal2  3689.760  2.400
``col_hit[354]``    14      Metal2  3692.160  2.400
``col_hit[355]``    14      Metal2  3694.560  2.400
``col_hit[356]``    14      Metal2  3696.960  2.400
``col_hit[357]``    14      Metal2  3699.360  2.400
``col_hit[358]``    14      Metal2  3701.760  2.400
``col_hit[359]``    14      Metal2  3704.160  2.400
``col_credit[14]``  14      Metal2  3706.560  2.400
``col_valid[15]``   15      Metal2  3865.440  158.880
``col_eoe[15]``     15      Metal2  3867.840  2.400
``col_tag[90]``     15      Metal2  3870.240  2.400
``col_tag[91]``     15      Metal2  3872.640  2.400
``col_tag[92]``     15      Metal2  3875.040  2.400
``col_tag[93]``     15      Metal2  3877.440  2.400
``col_tag[94]``     15      Metal2  3879.840  2.400
``col_tag[95]``     15      Metal2  3882.240  2.400
``col_hit[360]``    15      Metal2  3884.640  2.400
``col_hit[361]``    15      Metal2  3887.040  2.400
``col_hit[362]``    15      Metal2  3889.440  2.400
``col_hit[363]``    15      Metal2  3891.840  2.400
``col_hit[364]``    15      Metal2  3894.240  2.400
``col_hit[365]``    15      Metal2  3896.640  2.400
``col_hit[366]``    15      Metal2  3899.040  2.400
``col_hit[367]``    15      Metal2  3901.440  2.400
``col_hit[368]``    15      Metal2  3903.840  2.400
``col_hit[369]``    15      Metal2  3906.240  2.400
``col_hit[370]``    15      Metal2  3908.640  2.400
``col_hit[371]``    15      Metal2  3911.040  2.400
``col_hit[372]``    15      Metal2  3913.440  2.400
``col_hit[373]``    15      Metal2  3915.840  2.400
``col_hit[374]``    15      Metal2  3918.240  2.400
``col_hit[375]``    15      Metal2  3920.640  2.400
``col_hit[376]``    15      Metal2  3923.040  2.400
``col_hit[377]``    15      Metal2  3925.440  2.400
``col_hit[378]``    15      Metal2  3927.840  2.400
``col_hit[379]``    15      Metal2  3930.240  2.400
``col_hit[380]``    15      Metal2  3932.640  2.400
``col_hit[381]``    15      Metal2  3935.040  2.400
``col_hit[382]``    15      Metal2  3937.440  2.400
``col_hit[383]``    15      Metal2  3939.840  2.400
``col_credit[15]``  15      Metal2  3942.240  2.400
==================  ======  ======  ========  ==========

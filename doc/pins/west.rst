.. Written by scripts/pin_orders.py (make pin-orders) from build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def (sha256 86af43f14a32). Do not edit.

====================  ==========  ======  ========  ==========
Pin                   Interface   Layer   y (um)    Pitch (um)
====================  ==========  ======  ========  ==========
``trg_l1``            trigger     Metal3  1319.640
``trg_l2_valid``      trigger     Metal3  1315.440  4.200
``trg_l2_type[0]``    trigger     Metal3  1311.240  4.200
``trg_l2_type[1]``    trigger     Metal3  1307.040  4.200
``trg_l2_tag[0]``     trigger     Metal3  1302.840  4.200
``trg_l2_tag[1]``     trigger     Metal3  1298.640  4.200
``trg_l2_tag[2]``     trigger     Metal3  1294.440  4.200
``trg_l2_tag[3]``     trigger     Metal3  1290.240  4.200
``trg_l2_tag[4]``     trigger     Metal3  1286.040  4.200
``trg_l2_tag[5]``     trigger     Metal3  1281.840  4.200
``trg_l2_mask[0]``    trigger     Metal3  1277.640  4.200
``trg_l2_mask[1]``    trigger     Metal3  1273.440  4.200
``trg_l2_mask[2]``    trigger     Metal3  1269.240  4.200
``trg_l2_mask[3]``    trigger     Metal3  1265.040  4.200
``trg_l2_mask[4]``    trigger     Metal3  1260.840  4.200
``trg_l2_mask[5]``    trigger     Metal3  1256.640  4.200
``trg_l2_mask[6]``    trigger     Metal3  1252.440  4.200
``trg_l2_mask[7]``    trigger     Metal3  1248.240  4.200
``trg_l2_mask[8]``    trigger     Metal3  1244.040  4.200
``trg_l2_mask[9]``    trigger     Metal3  1239.840  4.200
``trg_l2_mask[10]``   trigger     Metal3  1235.640  4.200
``trg_l2_mask[11]``   trigger     Metal3  1231.440  4.200
``trg_l2_mask[12]``   trigger     Metal3  1227.240  4.200
``trg_l2_mask[13]``   trigger     Metal3  1223.040  4.200
``trg_l2_mask[14]``   trigger     Metal3  1218.840  4.200
``trg_l2_mask[15]``   trigger     Metal3  1214.640  4.200
``trg_l2_row_lo[0]``  trigger     Metal3  1210.440  4.200
``trg_l2_row_lo[1]``  trigger     Metal3  1206.240  4.200
``trg_l2_row_lo[2]``  trigger     Metal3  1202.040  4.200
``trg_l2_row_lo[3]``  trigger     Metal3  1197.840  4.200
``trg_l2_row_lo[4]``  trigger     Metal3  1193.640  4.200
``trg_l2_row_lo[5]``  trigger     Metal3  1189.440  4.200
``trg_l2_row_lo[6]``  trigger     Metal3  1185.240  4.200
``trg_l2_row_lo[7]``  trigger     Metal3  1181.040  4.200
``trg_l2_row_hi[0]``  trigger     Metal3  1176.840  4.200
``trg_l2_row_hi[1]``  trigger     Metal3  1172.640  4.200
``trg_l2_row_hi[2]``  trigger     Metal3  1168.440  4.200
``trg_l2_row_hi[3]``  trigger     Metal3  1164.240  4.200
``trg_l2_row_hi[4]``  trigger     Metal3  1160.040  4.200
``trg_l2_row_hi[5]``  trigger     Metal3  1155.840  4.200
``trg_l2_row_hi[6]``  trigger     Metal3  1151.640  4.200
``trg_l2_row_hi[7]``  trigger     Metal3  1147.440  4.200
``trg_refused``       trigger     Metal3  1143.240  4.200
``apb_psel``          APB         Metal3  1139.040  4.200
``apb_penable``       APB         Metal3  1134.840  4.200
``apb_pwrite``        APB         Metal3  1130.640  4.200
``apb_paddr[0]``      APB         Metal3  1126.440  4.200
``apb_paddr[1]``      APB         Metal3  1122.240  4.200
``apb_paddr[2]``      APB         Metal3  1118.040  4.200
``apb_paddr[3]``      APB         Metal3  1113.840  4.200
``apb_paddr[4]``      APB         Metal3  1109.640  4.200
``apb_paddr[5]``      APB         Metal3  1105.440  4.200
``apb_paddr[6]``      APB         Metal3  1101.240  4.200
``apb_paddr[7]``      APB         Metal3  1097.040  4.200
``apb_paddr[8]``      APB         Metal3  1092.840  4.200
``apb_paddr[9]``      APB         Metal3  1088.640  4.200
``apb_paddr[10]``     APB         Metal3  1084.440  4.200
``apb_paddr[11]``     APB         Metal3  1080.240  4.200
``apb_pwdata[0]``     APB         Metal3  1076.040  4.200
``apb_pwdata[1]``     APB         Metal3  1071.840  4.200
``apb_pwdata[2]``     APB         Metal3  1067.640  4.200
``apb_pwdata[3]``     APB         Metal3  1063.440  4.200
``apb_pwdata[4]``     APB         Metal3  1059.240  4.200
``apb_pwdata[5]``     APB         Metal3  1055.040  4.200
``apb_pwdata[6]``     APB         Metal3  1050.840  4.200
``apb_pwdata[7]``     APB         Metal3  1046.640  4.200
``apb_pwdata[8]``     APB         Metal3  1042.440  4.200
``apb_pwdata[9]``     APB         Metal3  1038.240  4.200
``apb_pwdata[10]``    APB         Metal3  1034.040  4.200
``apb_pwdata[11]``    APB         Metal3  1029.840  4.200
``apb_pwdata[12]``    APB         Metal3  1025.640  4.200
``apb_pwdata[13]``    APB         Metal3  1021.440  4.200
``apb_pwdata[14]``    APB         Metal3  1017.240  4.200
``apb_pwdata[15]``    APB         Metal3  1013.040  4.200
``apb_pwdata[16]``    APB         Metal3  1008.840  4.200
``apb_pwdata[17]``    APB         Metal3  1004.640  4.200
``apb_pwdata[18]``    APB         Metal3  1000.440  4.200
``apb_pwdata[19]``    APB         Metal3  996.240   4.200
``apb_pwdata[20]``    APB         Metal3  992.040   4.200
``apb_pwdata[21]``    APB         Metal3  987.840   4.200
``apb_pwdata[22]``    APB         Metal3  983.640   4.200
``apb_pwdata[23]``    APB         Metal3  979.440   4.200
``apb_pwdata[24]``    APB         Metal3  975.240   4.200
``apb_pwdata[25]``    APB         Metal3  971.040   4.200
``apb_pwdata[26]``    APB         Metal3  966.840   4.200
``apb_pwdata[27]``    APB         Metal3  962.640   4.200
``apb_pwdata[28]``    APB         Metal3  958.440   4.200
``apb_pwdata[29]``    APB         Metal3  954.240   4.200
``apb_pwdata[30]``    APB         Metal3  950.040   4.200
``apb_pwdata[31]``    APB         Metal3  945.840   4.200
``apb_prdata[0]``     APB         Metal3  941.640   4.200
``apb_prdata[1]``     APB         Metal3  937.440   4.200
``apb_prdata[2]``     APB         Metal3  933.240   4.200
``apb_prdata[3]``     APB         Metal3  929.040   4.200
``apb_prdata[4]``     APB         Metal3  924.840   4.200
``apb_prdata[5]``     APB         Metal3  920.640   4.200
``apb_prdata[6]``     APB         Metal3  916.440   4.200
``apb_prdata[7]``     APB         Metal3  912.240   4.200
``apb_prdata[8]``     APB         Metal3  908.040   4.200
``apb_prdata[9]``     APB         Metal3  903.840   4.200
``apb_prdata[10]``    APB         Metal3  899.640   4.200
``apb_prdata[11]``    APB         Metal3  895.440   4.200
``apb_prdata[12]``    APB         Metal3  891.240   4.200
``apb_prdata[13]``    APB         Metal3  887.040   4.200
``apb_prdata[14]``    APB         Metal3  882.840   4.200
``apb_prdata[15]``    APB         Metal3  878.640   4.200
``apb_prdata[16]``    APB         Metal3  874.440   4.200
``apb_prdata[17]``    APB         Metal3  870.240   4.200
``apb_prdata[18]``    APB         Metal3  866.040   4.200
``apb_prdata[19]``    APB         Metal3  861.840   4.200
``apb_prdata[20]``    APB         Metal3  857.640   4.200
``apb_prdata[21]``    APB         Metal3  853.440   4.200
``apb_prdata[22]``    APB         Metal3  849.240   4.200
``apb_prdata[23]``    APB         Metal3  845.040   4.200
``apb_prdata[24]``    APB         Metal3  840.840   4.200
``apb_prdata[25]``    APB         Metal3  836.640   4.200
``apb_prdata[26]``    APB         Metal3  832.440   4.200
``apb_prdata[27]``    APB         Metal3  828.240   4.200
``apb_prdata[28]``    APB         Metal3  824.040   4.200
``apb_prdata[29]``    APB         Metal3  819.840   4.200
``apb_prdata[30]``    APB         Metal3  815.640   4.200
``apb_prdata[31]``    APB         Metal3  811.440   4.200
``apb_pready``        APB         Metal3  807.240   4.200
``apb_pslverr``       APB         Metal3  803.040   4.200
``pclk``              APB         Metal3  798.840   4.200
``presetn``           APB         Metal3  794.640   4.200
``rst_n``             core reset  Metal3  790.440   4.200
``test_mode``         test        Metal3  786.240   4.200
``scan_en``           test        Metal3  782.040   4.200
====================  ==========  ======  ========  ==========

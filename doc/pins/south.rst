.. Written by scripts/pin_orders.py (make pin-orders) from build/rdo/orfs/results/ihp-sg13g2/rdo/base/6_final.def (sha256 86af43f14a32). Do not edit.

===============  ======  ========  ==========
Pin              Layer   x (um)    Pitch (um)
===============  ======  ========  ==========
``ro_ready``     Metal2  1971.360
``ro_valid``     Metal2  1973.760  2.400
``ro_data[0]``   Metal2  1976.160  2.400
``ro_data[1]``   Metal2  1978.560  2.400
``ro_data[2]``   Metal2  1980.960  2.400
``ro_data[3]``   Metal2  1983.360  2.400
``ro_data[4]``   Metal2  1985.760  2.400
``ro_data[5]``   Metal2  1988.160  2.400
``ro_data[6]``   Metal2  1990.560  2.400
``ro_data[7]``   Metal2  1992.960  2.400
``ro_data[8]``   Metal2  1995.360  2.400
``ro_data[9]``   Metal2  1997.760  2.400
``ro_data[10]``  Metal2  2000.160  2.400
``ro_data[11]``  Metal2  2002.560  2.400
``ro_data[12]``  Metal2  2004.960  2.400
``ro_data[13]``  Metal2  2007.360  2.400
``ro_data[14]``  Metal2  2009.760  2.400
``ro_data[15]``  Metal2  2012.160  2.400
``clk``          Metal2  2014.560  2.400
``ro_data[16]``  Metal2  2016.960  2.400
``ro_data[17]``  Metal2  2019.360  2.400
``ro_data[18]``  Metal2  2021.760  2.400
``ro_data[19]``  Metal2  2024.160  2.400
``ro_data[20]``  Metal2  2026.560  2.400
``ro_data[21]``  Metal2  2028.960  2.400
``ro_data[22]``  Metal2  2031.360  2.400
``ro_data[23]``  Metal2  2033.760  2.400
``ro_data[24]``  Metal2  2036.160  2.400
``ro_data[25]``  Metal2  2038.560  2.400
``ro_data[26]``  Metal2  2040.960  2.400
``ro_data[27]``  Metal2  2043.360  2.400
``ro_data[28]``  Metal2  2045.760  2.400
``ro_data[29]``  Metal2  2048.160  2.400
``ro_data[30]``  Metal2  2050.560  2.400
``ro_data[31]``  Metal2  2052.960  2.400
===============  ======  ========  ==========

set "::so::activity(clk)" {3.2e+08 0.5}
set "::so::activity(pclk)" {8e+07 0.5}
set "::so::activity(u_core.r\$_DFF_P_.CLK)" {3.2e+08 0.5}
set "::so::activity(u_apb.p\$_DFF_P_.CLK)" {8e+07 0.5}

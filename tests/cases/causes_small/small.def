VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdo_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 10 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 10080 7560 ) N ;
    - clkbuf_0_pclk sg13g2_buf_2 + PLACED ( 20160 7560 ) N ;
    - u_core.r$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - u_core.r$_DFF_P__1 sg13g2_tiehi + PLACED ( 30240 11340 ) FS ;
    - u_core._1_ sg13g2_tielo + PLACED ( 33120 11340 ) FS ;
    - u_apb.p$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 20160 15120 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 2880 7560 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 5760 15120 ) N ;
    - macro_antenna_0 sg13g2_antennanp + PLACED ( 960 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 40320 7560 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 12000 0 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 22000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 1000 0 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED Metal2 ( 12000 0 ) ( * 8400 )
      NEW Metal3 ( 12000 8400 ) ( 11000 * ) ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_core.r$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 12500 8400 ) ( * 13000 ) Via1_XY ;
    - pclk ( PIN pclk ) ( clkbuf_0_pclk A ) + USE CLOCK ;
    - clknet_0_pclk ( clkbuf_0_pclk X ) ( u_apb.p$_DFF_P_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( input1 A ) ( macro_antenna_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 0 ) ( * 8000 )
      NEW Metal4 ( 1000 8000 ) ( 3200 * ) ;
    - net1 ( input1 X ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 X ) ( u_core.r$_DFF_P_ D ) + USE SIGNAL ;
    - q ( u_core.r$_DFF_P_ Q ) ( PIN q ) ( u_apb.p$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal5 ( 12000 12000 ) ( 50000 * ) ;
    - net3 ( u_core.r$_DFF_P__1 L_HI ) ( u_core.r$_DFF_P_ RESET_B ) ( u_apb.p$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - net4 ( u_core._1_ L_LO ) ( u_core.r$_DFF_P_ SCD ) ( u_core.r$_DFF_P_ SCE ) ( u_apb.p$_DFF_P_ SCD )
      ( u_apb.p$_DFF_P_ SCE ) + USE SIGNAL ;
END NETS
END DESIGN

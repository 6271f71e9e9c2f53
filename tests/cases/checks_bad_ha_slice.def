VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ha_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 15 ;
- logic0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
- logic1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
- logic2 INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
- logic3 INVx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
- logic4 INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- logic5 INVx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
- flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
- flop1 SDFHx1_ASAP7_75t_L + PLACED ( 8000 8100 ) N ;
- clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
- clkbuf_1_0_clk_core HB4xp67_ASAP7_75t_SL + PLACED ( 4000 3240 ) N ;
- clkbuf_1_1_clk_core HB4xp67_ASAP7_75t_SL + PLACED ( 5000 4320 ) N ;
- clkbuf_1_2_clk_core HB4xp67_ASAP7_75t_SL + PLACED ( 6000 5400 ) N ;
- clkbuf_1_3_clk_core HB4xp67_ASAP7_75t_SL + PLACED ( 7000 6480 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 7000 2160 ) N ;
END COMPONENTS

PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 6 ;
- clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ;
- clock_root ( clkbuf_0_clk_core Y ) ( flop0 CLK ) ( clkbuf_1_0_clk_core A ) ;
- clock_delay0 ( clkbuf_1_0_clk_core Y ) ( clkbuf_1_1_clk_core A ) ;
- clock_delay1 ( clkbuf_1_1_clk_core Y ) ( clkbuf_1_2_clk_core A ) ;
- clock_delay2 ( clkbuf_1_2_clk_core Y ) ( clkbuf_1_3_clk_core A ) ;
- clock_late ( clkbuf_1_3_clk_core Y ) ( flop1 CLK ) ;
END NETS

END DESIGN

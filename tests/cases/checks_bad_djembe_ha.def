VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN djembe_ha ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 175000 ) ;

COMPONENTS 8 ;
- u_slice0 ha_slice + FIXED ( 1080 1080 ) N ;
- u_slice1 ha_slice + FIXED ( 87450 1080 ) FN ;
- logic0 NAND2xp5_ASAP7_75t_SL + PLACED ( 70000 1080 ) N ;
- logic1 INVx1_ASAP7_75t_SL + PLACED ( 71000 1080 ) N ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 72000 1080 ) N ;
- clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 73000 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_L + PLACED ( 74000 1080 ) N ;
- logic2 INVx1_ASAP7_75t_R + PLACED ( 75000 1080 ) N ;
END COMPONENTS

PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 2 ;
- clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ;
- clock_root ( clkbuf_0_clk_core Y ) ( flop0 CLK ) ( u_slice0 clk_core ) ( u_slice1 clk_core ) ;
END NETS

END DESIGN

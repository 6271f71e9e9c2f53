VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_broken_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;

COMPONENTS 5 ;
- flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
- flop2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
- flop3 SDFHx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
- tie TIELOx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
END COMPONENTS

PINS 6 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 9 ;
- clk_core ( PIN clk_core ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
- chain0 ( flop0 QN ) ( flop1 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop1 QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) ;
- chain1 ( flop2 QN ) ( flop3 D ) ;
- scan_out[1] ( PIN scan_out[1] ) ( flop3 QN ) ;
- low ( tie L ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 SI ) ;
END NETS

END DESIGN

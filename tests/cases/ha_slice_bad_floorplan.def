VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ha_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 41418 172260 ) ;

ROW ROW_0 asap7sc7p5t 11600 1080 FS DO 550 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 9500 80000 N DO 550 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 11600 169000 FS DO 550 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- bank_0 fakeregfile_128x64 + FIXED ( 1080 133728 ) FN ;
- bank_1 fakeregfile_128x64 + FIXED ( 1080 100128 ) N ;
- payload fakeregfile_64x64 + FIXED ( 1080 72096 ) FN ;
- bank_2 fakeregfile_128x64 + FIXED ( 1080 38496 ) FN ;
- bank_3 fakeregfile_128x64 + FIXED ( 1080 4896 ) FN ;
- flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 80000 ) N ;
END COMPONENTS

PINS 4 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 41322 86100 ) N ;
- mesh_rx_req_valid + NET mesh_rx_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -96 -16 ) ( 96 16 ) + PLACED ( 41322 150000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 90012 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 41322 90108 ) N ;
END PINS

NETS 4 ;
- clk_core ( PIN clk_core ) ;
- mesh_rx_req_valid ( PIN mesh_rx_req_valid ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN

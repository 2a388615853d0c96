VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58000 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_payload_ram_0.u_macro fakeregfile_128x64 + PLACED ( 5000 5000 ) E ;
- u_stray BUFx2_ASAP7_75t_R + PLACED ( 90000 55000 ) N ;
END COMPONENTS
PINS 2 ;
- ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -100 -100 ) ( 100 100 ) + PLACED ( 50000 59900 ) N ;
- egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( 99990 58000 ) N ;
END PINS
NETS 2 ;
- ing_valid ( PIN ing_valid ) ( u_stray A ) ;
- egr_valid ( PIN egr_valid ) ( u_stray Y ) + ROUTED M8 ( 50000 59000 ) ( 90000 * ) ;
END NETS
END DESIGN

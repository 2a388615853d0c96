VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srob ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38650 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_filter_ram_0.u_macro fakeram_256x64 + PLACED ( 5000 5000 ) N ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 30000 1080 ) FS ;
- u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 31080 1080 ) FS ;
- u_slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 32160 1080 ) FS ;
- u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 33240 1080 ) FS ;
END COMPONENTS
END DESIGN

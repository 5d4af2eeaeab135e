VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coquina_sfmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3020160 1955520 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 6250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1941660 N DO 6250 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_frame_store.u_bank_0r.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2400000 460080 ) N ;
- u_plane_out.u_pb0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + PLACED ( 2300000 61340 ) N ;
- core_status_0 sg13g2_sdfrbpq_1 + PLACED ( 100000 900000 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER Metal2 ( -100 -400 ) ( 100 400 )
    + PLACED ( 1000000 400 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
    + PLACED ( 400 900000 ) N ;
END PINS
NETS 1 ;
- scan_out[0] ( PIN scan_out[0] ) ( core_status_0 Q ) + USE SIGNAL ;
END NETS
END DESIGN

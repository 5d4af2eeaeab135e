VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coquina_sfmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3020160 1958040 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6250 BY 1 STEP 480 0 ;
ROW ROW_511 CoreSite 10080 1942920 FS DO 6250 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_frame_store.u_bank_0r.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 510180 461340 ) FS ;
- u_frame_store.u_bank_0g.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1354980 461340 ) FS ;
- u_plane_out.port_lat_reg sg13g2_sdfrbpq_1 + PLACED ( 1400160 11340 ) N ;
- u_plane_out.sh_clk_reg sg13g2_sdfrbpq_1 + PLACED ( 1440480 11340 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coquina_sfmt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3020160 1958040 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 6250 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
- u_clock_ctrl.u_core_mux.u_cell sg13g2_mux2_2 + PLACED ( 20160 11340 ) N ;
- u_clock_ctrl.u_fw_gate.u_cell sg13g2_slgcp_1 + PLACED ( 40320 11340 ) N ;
- u_clock_ctrl.fw_clock_on_reg sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) N ;
- clkbuf_0 sg13g2_buf_8 + PLACED ( 80640 11340 ) N ;
- u_pix_map.run_reg sg13g2_sdfrbpq_1 + PLACED ( 100800 11340 ) N ;
- u_pix_map.word_reg sg13g2_sdfrbpq_1 + PLACED ( 120960 11340 ) N ;
- u_plane_out.port_lat_reg sg13g2_sdfrbpq_1 + PLACED ( 141120 11340 ) N ;
- u_plane_out.port_row_reg sg13g2_sdfrbpq_1 + PLACED ( 161280 11340 ) N ;
- u_plane_out.sh_clk_reg sg13g2_sdfrbpq_1 + PLACED ( 181440 11340 ) N ;
- u_frame_store.u_bank_0r.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 510180 461340 ) FS ;
- u_plane_out.u_buffer_0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1354980 61340 ) N ;
END COMPONENTS
PINS 3 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- clk_core ( PIN clk_core ) ( u_clock_ctrl.u_core_mux.u_cell A0 ) + USE CLOCK ;
- scan_clk ( PIN scan_clk ) ( u_clock_ctrl.u_core_mux.u_cell A1 ) + USE CLOCK ;
- scan_mode ( PIN scan_mode ) ( u_clock_ctrl.u_core_mux.u_cell S ) ( u_clock_ctrl.u_fw_gate.u_cell SCE ) + USE SIGNAL ;
- clk_core_root ( u_clock_ctrl.u_core_mux.u_cell X ) ( u_clock_ctrl.u_fw_gate.u_cell CLK ) ( clkbuf_0 A ) ( u_clock_ctrl.fw_clock_on_reg CLK ) + USE CLOCK ;
- clk_fw ( u_clock_ctrl.u_fw_gate.u_cell GCLK ) ( u_pix_map.run_reg CLK ) ( u_pix_map.word_reg CLK ) ( u_frame_store.u_bank_0r.u_macro A_CLK ) + USE CLOCK ;
- clk_core_leaf ( clkbuf_0 X ) ( u_plane_out.port_lat_reg CLK ) ( u_plane_out.port_row_reg CLK ) ( u_plane_out.sh_clk_reg CLK ) ( u_plane_out.u_buffer_0.u_macro A_CLK ) + USE CLOCK ;
END NETS
END DESIGN

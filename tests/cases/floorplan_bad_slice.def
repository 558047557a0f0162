VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1830000 1140000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 3792 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1134000 N DO 3792 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_engine.u_way0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 207900 ) W ;
    - u_engine.u_way1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 183840 207900 ) W ;
    - u_engine.u_win0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 305280 207900 ) W ;
    - u_engine.g_win1.u_win1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 484320 207900 ) FW ;
    - u_engine.g_way2.u_way2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 605760 207900 ) W ;
    - u_engine.g_way3.u_way3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 784800 207900 ) FW ;
    - u_queue.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 906240 207900 ) FW ;
    - u_spare0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 500001 207900 ) W ;
    - u_spare1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1750080 207900 ) W ;
    - u_engine.hit_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 124800 400680 ) N ;
    - u_queue.count$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 1400160 120960 ) N ;
    - spare_g000_tielo sg13g2_tielo + PLACED ( 134400 400680 ) N ;
    - spare_g000_inv sg13g2_inv_2 + PLACED ( 136320 400680 ) N ;
    - spare_g000_sdfrbpq sg13g2_sdfrbpq_1 + PLACED ( 138240 400680 ) N ;
END COMPONENTS
PINS 8 ;
    - a_rx_tdata[0] + NET a_rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 15360 1139640 ) N ;
    - b_rx_tdata[0] + NET b_rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 930720 360 ) N ;
    - il_up_tvalid + NET il_up_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1818240 360 ) N ;
    - cfg_hsr + NET cfg_hsr + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 400080 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 910080 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 920160 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 112320 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 116160 360 ) N ;
END PINS
NETS 9 ;
    - a_rx_tdata[0] ( PIN a_rx_tdata[0] ) ;
    - b_rx_tdata[0] ( PIN b_rx_tdata[0] ) ;
    - il_up_tvalid ( PIN il_up_tvalid )
      + ROUTED Metal2 ( 1818240 360 ) ( * 20000 ) Via2_YX
      NEW Metal3 ( 1818240 20000 ) ( 1800000 * ) ;
    - cfg_hsr ( PIN cfg_hsr )
      + ROUTED Metal2 ( 400080 360 ) ( * 20000 ) Via2_YX
      NEW Metal5 ( 400080 20000 ) ( * 60000 ) TopVia1EWNS
      NEW TopMetal1 ( 400080 60000 ) ( 460080 * ) ;
    - clk ( PIN clk ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - spare_g000_tie ( spare_g000_tielo L_LO ) ( spare_g000_inv A ) ( spare_g000_sdfrbpq D )
      ( spare_g000_sdfrbpq SCD ) ( spare_g000_sdfrbpq SCE ) ( spare_g000_sdfrbpq RESET_B ) ( spare_g000_sdfrbpq CLK ) ;
END NETS
END DESIGN

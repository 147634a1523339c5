VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cierzo_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2404000 2404000 ) ;
ROW ROW_0 CoreSite 355200 355320 N DO 3528 BY 1 STEP 480 0 ;
ROW ROW_447 CoreSite 355200 2044980 FS DO 3528 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_afe cierzo_afe + FIXED ( 1398240 355320 ) N ;
- u_core.u_pair0.u_ec.u_ec0_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1345320 1220000 ) E ;
- u_core.u_pair0.u_ec.u_ec1_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1345320 1375000 ) N ;
- u_core.u_pair1.u_eq.u_dfe_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1200000 400000 ) FS ;
- u_core.u_pair0.u_eq.g_tap_0.u_lane.y_31 sg13g2_sdfrbpq_1 + PLACED ( 1380000 700000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN

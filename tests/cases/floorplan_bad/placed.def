VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xpic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 34020 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_acc_d.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 100000 36000 ) E ;
    - u_soft_pipe.stage1_valid sg13g2_sdfrbpq_1 + PLACED ( 900000 30240 ) N ;
    - u_cfg.ready sg13g2_sdfrbpq_1 + PLACED ( 910000 30240 ) N ;
END COMPONENTS
PINS 3 ;
    - soft_in_valid + NET soft_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1500000 500000 ) N ;
    - tap_ready + NET tap_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 700000 1000000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -100 -100 ) ( 100 100 ) + PLACED ( 100000 1000000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN

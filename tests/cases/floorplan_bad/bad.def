# ============================================================================
# bad.def: floorplan that breaks the floorplan rules
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtf_refit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99360 99360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_coef_bank_1.u_ram fakeram_256x64 + FIXED ( 40000 30000 ) E ;
    - u_stub_own_1.u_ram fakeregfile_128x64 + FIXED ( 2000 2000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 11000 3000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - stub_valid[0] + NET stub_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 50000 99240 ) N ;
    - xchg_out_valid[0] + NET xchg_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 120 50000 ) N ;
    - trk_valid + NET trk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -400 -400 ) ( 400 400 )
        + PLACED ( 60000 98960 ) N ;
END PINS
NETS 3 ;
    - stub_valid[0] ( PIN stub_valid[0] ) ( u_buffer A ) + USE SIGNAL ;
    - xchg_out_valid[0] ( PIN xchg_out_valid[0] ) ( u_buffer Y ) + USE SIGNAL ;
    - trk_valid ( PIN trk_valid ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN

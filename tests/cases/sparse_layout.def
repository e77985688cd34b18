VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 2142 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 2142 BY 1 STEP 54 0 ;
TRACKS X 36 DO 3333 STEP 36 LAYER M1 ;
TRACKS Y 36 DO 555 STEP 36 LAYER M1 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 3333 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 36 DO 3333 STEP 36 LAYER M3 ;
TRACKS Y 36 DO 555 STEP 36 LAYER M3 ;
TRACKS X 51 DO 2499 STEP 48 LAYER M4 ;
TRACKS Y 51 DO 416 STEP 48 LAYER M4 ;
TRACKS X 48 DO 2499 STEP 48 LAYER M5 ;
TRACKS Y 48 DO 416 STEP 48 LAYER M5 ;
TRACKS X 64 DO 1874 STEP 64 LAYER M6 ;
TRACKS Y 64 DO 312 STEP 64 LAYER M6 ;
TRACKS X 64 DO 1874 STEP 64 LAYER M7 ;
TRACKS Y 64 DO 312 STEP 64 LAYER M7 ;
TRACKS X 80 DO 1499 STEP 80 LAYER M8 ;
TRACKS Y 80 DO 249 STEP 80 LAYER M8 ;
TRACKS X 80 DO 1499 STEP 80 LAYER M9 ;
TRACKS Y 80 DO 249 STEP 80 LAYER M9 ;
TRACKS X 80 DO 1499 STEP 80 LAYER Pad ;
TRACKS Y 80 DO 249 STEP 80 LAYER Pad ;
COMPONENTS 13 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 4968 8100 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 7992 8100 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 99954 8100 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 17982 5130 ) FS ;
    - spare_0_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 11988 9990 ) FS ;
    - spare_0_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 17982 9990 ) FS ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 27972 5130 ) FS ;
    - spare_0_mux_ao22 AO22x1_ASAP7_75t_R + PLACED ( 21978 5130 ) FS ;
    - spare_0_mux_inv INVx1_ASAP7_75t_R + PLACED ( 25974 5130 ) FS ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 13986 5130 ) FS ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 15984 5130 ) FS ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 11988 5130 ) FS ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 4968 5130 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59472 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59952 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59856 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60720 42 ) N ;
END PINS
NETS 16 ;
    - core_clk ( PIN core_clk ) ( spare_0_flop0 CLK ) ( f2 CLK ) ( f1 CLK ) ( f0 CLK ) + USE SIGNAL ;
    - low ( tie L ) ( f2 D ) ( f1 D ) ( f0 D ) + USE SIGNAL ;
    - n0 ( f1 SI ) ( f0 QN ) + USE SIGNAL ;
    - n1 ( f2 SI ) ( f1 QN ) + USE SIGNAL ;
    - n2 ( spare_0_flop0 SI ) ( f2 QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_flop0 SE ) ( f2 SE ) ( f1 SE ) ( f0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop0 QN ) + USE SIGNAL ;
    - spare_0_aoi22_y ( spare_0_aoi22 Y ) + USE SIGNAL ;
    - spare_0_flop1_qn ( spare_0_flop1 QN ) + USE SIGNAL ;
    - spare_0_inv_y ( spare_0_inv Y ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nor2 B ) ( spare_0_nor2 A ) ( spare_0_nand2 B ) ( spare_0_nand2 A ) ( spare_0_mux_inv A ) ( spare_0_mux_ao22 B2 )
      ( spare_0_mux_ao22 B1 ) ( spare_0_mux_ao22 A2 ) ( spare_0_mux_ao22 A1 ) ( spare_0_inv A ) ( spare_0_flop1 SI ) ( spare_0_flop1 SE ) ( spare_0_flop1 D ) ( spare_0_flop1 CLK )
      ( spare_0_flop0 D ) ( spare_0_aoi22 B2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 A1 ) + USE SIGNAL ;
    - spare_0_mux_ao22_y ( spare_0_mux_ao22 Y ) + USE SIGNAL ;
    - spare_0_mux_inv_y ( spare_0_mux_inv Y ) + USE SIGNAL ;
    - spare_0_nand2_y ( spare_0_nand2 Y ) + USE SIGNAL ;
    - spare_0_nor2_y ( spare_0_nor2 Y ) + USE SIGNAL ;
END NETS
END DESIGN

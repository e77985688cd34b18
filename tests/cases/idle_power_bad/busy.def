VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN busy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 290 BY 1 STEP 54 0 ;
TRACKS X 36 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 36 DO 277 STEP 36 LAYER M1 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS X 18 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 37 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 37 STEP 270 LAYER M2 ;
TRACKS X 36 DO 555 STEP 36 LAYER M3 ;
TRACKS Y 36 DO 277 STEP 36 LAYER M3 ;
TRACKS X 51 DO 416 STEP 48 LAYER M4 ;
TRACKS Y 51 DO 208 STEP 48 LAYER M4 ;
TRACKS X 48 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 48 DO 208 STEP 48 LAYER M5 ;
TRACKS X 64 DO 312 STEP 64 LAYER M6 ;
TRACKS Y 64 DO 156 STEP 64 LAYER M6 ;
TRACKS X 64 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 64 DO 156 STEP 64 LAYER M7 ;
TRACKS X 80 DO 249 STEP 80 LAYER M8 ;
TRACKS Y 80 DO 124 STEP 80 LAYER M8 ;
TRACKS X 80 DO 249 STEP 80 LAYER M9 ;
TRACKS Y 80 DO 124 STEP 80 LAYER M9 ;
TRACKS X 80 DO 249 STEP 80 LAYER Pad ;
TRACKS Y 80 DO 124 STEP 80 LAYER Pad ;
COMPONENTS 8 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 2970 ) FS ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 2970 ) FS ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6966 2970 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8964 2970 ) FS ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 2970 5130 ) FS ;
    - r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 4968 5130 ) FS ;
    - r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 6966 5130 ) FS ;
    - r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8964 5130 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9552 42 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8880 42 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11280 42 ) N ;
END PINS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( r7 CLK ) ( r6 CLK ) ( r5 CLK ) ( r4 CLK ) ( r3 CLK ) ( r2 CLK )
      ( r1 CLK ) ( r0 CLK ) + USE SIGNAL ;
    - data ( PIN data ) ( r0 D ) + USE SIGNAL ;
    - q0 ( r1 D ) ( r0 QN ) + USE SIGNAL ;
    - q1 ( r2 D ) ( r1 QN ) + USE SIGNAL ;
    - q2 ( r3 D ) ( r2 QN ) + USE SIGNAL ;
    - q3 ( r4 D ) ( r3 QN ) + USE SIGNAL ;
    - q4 ( r5 D ) ( r4 QN ) + USE SIGNAL ;
    - q5 ( r6 D ) ( r5 QN ) + USE SIGNAL ;
    - q6 ( r7 D ) ( r6 QN ) + USE SIGNAL ;
    - result ( PIN result ) ( r7 QN ) + USE SIGNAL ;
END NETS
END DESIGN

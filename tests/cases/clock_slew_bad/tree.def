VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 475 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 475 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 475 BY 1 STEP 54 0 ;
TRACKS X 36 DO 833 STEP 36 LAYER M1 ;
TRACKS Y 36 DO 555 STEP 36 LAYER M1 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS X 18 DO 833 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 36 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 36 DO 555 STEP 36 LAYER M3 ;
TRACKS X 51 DO 624 STEP 48 LAYER M4 ;
TRACKS Y 51 DO 416 STEP 48 LAYER M4 ;
TRACKS X 48 DO 624 STEP 48 LAYER M5 ;
TRACKS Y 48 DO 416 STEP 48 LAYER M5 ;
TRACKS X 64 DO 468 STEP 64 LAYER M6 ;
TRACKS Y 64 DO 312 STEP 64 LAYER M6 ;
TRACKS X 64 DO 468 STEP 64 LAYER M7 ;
TRACKS Y 64 DO 312 STEP 64 LAYER M7 ;
TRACKS X 80 DO 374 STEP 80 LAYER M8 ;
TRACKS Y 80 DO 249 STEP 80 LAYER M8 ;
TRACKS X 80 DO 374 STEP 80 LAYER M9 ;
TRACKS Y 80 DO 249 STEP 80 LAYER M9 ;
TRACKS X 80 DO 374 STEP 80 LAYER Pad ;
TRACKS Y 80 DO 249 STEP 80 LAYER Pad ;
GCELLGRID X 0 DO 52 STEP 570 ;
GCELLGRID Y 0 DO 35 STEP 570 ;
COMPONENTS 6 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 14472 5400 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 14310 5670 ) FS ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 13986 5940 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 14904 6480 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 14688 6210 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 15768 6210 ) FS ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14640 42 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14352 42 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14448 42 ) N ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 16368 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14544 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE SIGNAL
      + ROUTED M5 ( 14640 12 ) ( * 5475 )
      NEW M4 ( 14508 5475 ) ( 14640 * )
      NEW M3 ( 14508 5475 ) ( * 5481 )
      NEW M2 ( 14499 5481 ) ( 14508 * )
      NEW M4 ( 14640 5475 ) VIA45
      NEW M3 ( 14508 5475 ) VIA34
      NEW M2 ( 14508 5481 ) VIA23
      NEW M1 ( 14499 5481 ) VIA12 ;
    - data ( PIN data ) ( r0 D ) + USE SIGNAL
      + ROUTED M5 ( 14352 12 ) ( * 5955 )
      NEW M4 ( 14256 5955 ) ( 14352 * )
      NEW M3 ( 14256 5955 ) ( * 5985 )
      NEW M2 ( 14229 5985 ) ( 14256 * )
      NEW M4 ( 14352 5955 ) VIA45
      NEW M3 ( 14256 5955 ) VIA34
      NEW M2 ( 14256 5985 ) VIA23
      NEW M1 ( 14229 5985 ) VIA12 ;
    - enable ( PIN enable ) ( clock_gate ENA ) + USE SIGNAL
      + ROUTED M2 ( 14400 5823 ) RECT ( 5 -9 32 9 ) 
      NEW M5 ( 14448 12 ) ( * 5763 )
      NEW M4 ( 14400 5763 ) ( 14448 * )
      NEW M3 ( 14400 5763 ) ( * 5823 )
      NEW M2 ( 14391 5823 ) ( 14400 * )
      NEW M4 ( 14448 5763 ) VIA45
      NEW M3 ( 14400 5763 ) VIA34
      NEW M2 ( 14400 5823 ) VIA23
      NEW M1 ( 14391 5823 ) VIA12 ;
    - gated ( r3 CLK ) ( r2 CLK ) ( clock_gate GCLK ) + USE SIGNAL
      + ROUTED M3 ( 14796 5895 ) ( * 6255 )
      NEW M2 ( 14796 6255 ) ( 15876 * )
      NEW M2 ( 14796 5895 ) ( 15255 * )
      NEW M2 ( 14796 6255 ) VIA23
      NEW M2 ( 14796 5895 ) VIA23
      NEW M1 ( 15876 6255 ) VIA12
      NEW M1 ( 14796 6255 ) VIA12
      NEW M1 ( 15255 5895 ) VIA12 ;
    - q0 ( r1 D ) ( r0 QN ) + USE SIGNAL
      + ROUTED M3 ( 15120 6165 ) ( * 6525 )
      NEW M2 ( 15120 6525 ) ( 15147 * )
      NEW M2 ( 15039 6165 ) ( 15120 * )
      NEW M2 ( 15120 6525 ) VIA23
      NEW M2 ( 15120 6165 ) VIA23
      NEW M1 ( 15147 6525 ) VIA12
      NEW M1 ( 15039 6165 ) VIA12 ;
    - q1 ( r2 D ) ( r1 QN ) + USE SIGNAL
      + ROUTED M3 ( 15228 6435 ) ( * 6525 )
      NEW M2 ( 15228 6525 ) ( 15957 * )
      NEW M2 ( 14931 6435 ) ( 15228 * )
      NEW M2 ( 15228 6525 ) VIA23
      NEW M2 ( 15228 6435 ) VIA23
      NEW M1 ( 15957 6525 ) VIA12
      NEW M1 ( 14931 6435 ) VIA12 ;
    - q2 ( r3 D ) ( r2 QN ) + USE SIGNAL
      + ROUTED M2 ( 15741 6399 ) ( 16011 * )
      NEW M1 ( 16011 6399 ) VIA12
      NEW M1 ( 15741 6399 ) VIA12 ;
    - result ( PIN result ) ( r3 QN ) + USE SIGNAL
      + ROUTED M4 ( 16380 99 ) RECT ( 8 -12 49 12 ) 
      NEW M5 ( 16368 12 ) ( * 99 )
      NEW M4 ( 16368 99 ) ( 16380 * )
      NEW M3 ( 16380 99 ) ( * 6255 )
      NEW M2 ( 16380 6255 ) ( 16821 * )
      NEW M4 ( 16368 99 ) VIA45
      NEW M3 ( 16380 99 ) VIA34
      NEW M2 ( 16380 6255 ) VIA23
      NEW M1 ( 16821 6255 ) VIA12 ;
    - root ( r1 CLK ) ( r0 CLK ) ( clock_gate CLK ) ( clock_buffer Y ) + USE SIGNAL
      + ROUTED M3 ( 14724 6021 ) ( * 6525 )
      NEW M3 ( 14724 5787 ) ( * 6021 )
      NEW M3 ( 14724 5625 ) ( * 5787 )
      NEW M2 ( 14724 6525 ) ( 15012 * )
      NEW M2 ( 14094 6021 ) ( 14724 * )
      NEW M2 ( 14715 5625 ) ( 14724 * )
      NEW M2 ( 14724 6525 ) VIA23
      NEW M2 ( 14724 6021 ) VIA23
      NEW M2 ( 14724 5787 ) VIA23
      NEW M2 ( 14724 5625 ) VIA23
      NEW M1 ( 15012 6525 ) VIA12
      NEW M1 ( 14094 6021 ) VIA12
      NEW M1 ( 14715 5625 ) VIA12 ;
    - scan_mode ( PIN scan_mode ) ( clock_gate SE ) + USE SIGNAL
      + ROUTED M5 ( 14544 12 ) ( * 99 )
      NEW M4 ( 14472 99 ) ( 14544 * )
      NEW M3 ( 14472 99 ) ( * 5787 )
      NEW M2 ( 14445 5787 ) ( 14472 * )
      NEW M4 ( 14544 99 ) VIA45
      NEW M3 ( 14472 99 ) VIA34
      NEW M2 ( 14472 5787 ) VIA23
      NEW M1 ( 14445 5787 ) VIA12 ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_only_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 160 BY 1 STEP 54 0 ;
TRACKS X 12 DO 200 STEP 54 LAYER M1 ;
VIAS 2 ;
    - via1_2_864_18_1_24_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 24  ;
    - via7_8_544_288_4_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 7 ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - spare_g0_nand_1 NAND2x1_ASAP7_75t_R + FIRM ( 5400 1080 ) FS ;
    - spare_g0_tiehi_2 TIEHIx1_ASAP7_75t_R + FIRM ( 5940 1080 ) FS ;
    - spare_g0_sdfhx1_0 SDFHx1_ASAP7_75t_R + FIRM ( 6480 1350 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1080 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1350 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2700 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10800 2700 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 9720 1350 )
      NEW M8 1600 + SHAPE STRIPE ( 5400 0 ) ( 5400 5400 )
      NEW M7 544 + SHAPE STRIPE ( 5400 1350 ) via7_8_544_288_4_7_78_78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 9720 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_reg CLK ) ( spare_g0_sdfhx1_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 0 2700 ) ( 3300 * )
      NEW M4 ( 3300 2700 ) ( 6600 * )
      NEW M3 ( 3300 1200 ) ( * 2700 )
      NEW M3 ( 6600 1500 ) ( * 2700 )
      NEW M3 ( 3300 2700 ) VIA34
      NEW M3 ( 6600 2700 ) VIA34
      NEW M2 ( 3300 1200 ) VIA23
      NEW M2 ( 6600 1500 ) VIA23
      NEW M1 ( 3300 1200 ) VIA12
      NEW M1 ( 6600 1500 ) VIA12 ;
    - a ( u_logic Y ) ( u_reg D ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) ( 3300 * )
      NEW M1 ( 2300 1200 ) VIA12
      NEW M1 ( 3300 1200 ) VIA12 ;
    - spare_g0_tie_hi ( spare_g0_tiehi_2 H ) ( spare_g0_nand_1 A ) ( spare_g0_nand_1 B ) + USE SIGNAL
      + ROUTED M2 ( 5500 1200 ) ( 6000 * )
      NEW M1 ( 5500 1200 ) VIA12
      NEW M1 ( 5550 1200 ) VIA12
      NEW M1 ( 6000 1200 ) VIA12 ;
    - y ( PIN y ) ( u_reg QN ) + USE SIGNAL
      + ROUTED M3 ( 3400 1200 ) ( * 2700 )
      NEW M4 ( 3400 2700 ) ( 10800 * )
      NEW M2 ( 3400 1200 ) VIA23
      NEW M3 ( 3400 2700 ) VIA34
      NEW M1 ( 3400 1200 ) VIA12 ;
END NETS
END DESIGN

# Bad input of scripts/keep_m7_tracks.py: net near runs on M7 at x = 1.712 um, 0.016 um inside the keep-out of the kept track at x = 1.680 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920 1000 ) ;
TRACKS X 16 DO 10 STEP 192 LAYER M7 ;
TRACKS X 80 DO 10 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 16 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_32_288_3_1_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 48 0 11  + ROWCOL 3 1  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 1500 270 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -16 -1000 ) ( 16 0 )
        + FIXED ( 448 1000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 900 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 448 0 ) ( 448 1000 )
      NEW M6 0 + SHAPE STRIPE ( 448 464 ) via6_7_32_288_3_1_340_80 ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M6 ( 900 208 ) ( 1168 * ) VIA67
      NEW M7 ( 1168 208 ) ( * 784 ) VIA67
      NEW M6 ( 1168 784 ) RECT ( -27 -16 27 16 ) ;
    - clk ( u1 Y ) ( u2 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M7 ( 1232 100 ) ( * 500 )
      NEW M7 TAPER ( 1232 500 ) ( * 600 ) ;
    - near ( u2 Y ) ( u1 B ) + USE SIGNAL
      + ROUTED M7 ( 1712 100 ) ( * 900 ) ;
END NETS
END DESIGN

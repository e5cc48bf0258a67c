VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
VIAS 1 ;
    - via8_9_1600 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 20 3900 ) N
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 10780 3900 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 20 1300 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2172 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 3296 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1212 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 84 4212 ) FN ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2700 ) ( 10800 2700 )
      NEW M7 544 + SHAPE STRIPE ( 2000 100 ) ( 2000 5300 )
      NEW M8 1600 + SHAPE STRIPE ( 0 3900 ) ( 10800 3900 )
      NEW M9 1600 + SHAPE STRIPE ( 3900 200 ) ( 3900 5200 )
      NEW M9 1600 + SHAPE STRIPE ( 9300 200 ) ( 9300 5200 )
      NEW M8 0 + SHAPE STRIPE ( 3900 3900 ) via8_9_1600
      NEW M8 0 + SHAPE STRIPE ( 9300 3900 ) via8_9_1600 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 )
      NEW M8 1600 + SHAPE STRIPE ( 0 1300 ) ( 10800 1300 )
      NEW M9 1600 + SHAPE STRIPE ( 1300 200 ) ( 1300 5200 )
      NEW M9 1600 + SHAPE STRIPE ( 6700 200 ) ( 6700 5200 )
      NEW M8 0 + SHAPE STRIPE ( 1300 1300 ) via8_9_1600
      NEW M8 0 + SHAPE STRIPE ( 6700 1300 ) via8_9_1600 ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL
      + ROUTED M4 ( 42 2172 ) ( 300 * ) ;
    - data_in ( PIN data_in ) + USE SIGNAL ;
    - data_out ( PIN data_out ) + USE SIGNAL
      + ROUTED M4 ( 42 1212 ) ( 454 * )
      NEW M4 ( 477 1212 ) VIA45 ( * 1800 ) ;
    - scan_out ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN

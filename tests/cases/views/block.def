VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
VIAS 1 ;
    - via2_3_wide + VIARULE M3_M2 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ENCLOSURE 0 0 2 0 ;
END VIAS
COMPONENTS 2 ;
    - u_first cell_a + PLACED ( 4000 4000 ) N ;
    - u_second cell_a + PLACED ( 12000 4000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 0 ) ( 400 16000 )
        + FIXED ( 5000 0 ) N
      + PORT
        + LAYER M9 ( -400 0 ) ( 400 16000 )
        + FIXED ( 15000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -400 0 ) ( 400 16000 )
        + FIXED ( 10000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 6000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 15958 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 5000 0 ) ( 5000 16000 )
      NEW M9 800 + SHAPE STRIPE ( 15000 0 ) ( 15000 16000 )
      NEW M8 400 + SHAPE STRIPE ( 0 2000 ) ( 20000 2000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 10000 0 ) ( 10000 16000 )
      NEW M8 400 + SHAPE STRIPE ( 0 8000 ) ( 20000 8000 ) ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_first A ) + USE SIGNAL
      + ROUTED M4 ( 0 6000 ) ( 4100 * )
      NEW M3 ( 4100 6000 ) ( * 4200 )
      NEW M2 ( 4100 4200 ) via2_3_wide
      NEW M1 ( 4100 4200 ) VIA12 ;
    - data_out ( PIN data_out ) ( u_second Y ) + USE SIGNAL
      + ROUTED M4 ( 12100 6000 ) ( 20000 * )
      NEW M3 ( 12100 6000 ) VIA34 ;
    - enable ( PIN enable ) ( u_second B ) + USE SIGNAL
      + ROUTED M5 ( 8000 0 ) ( * 3000 )
      NEW M5 ( 8000 3000 ) ( 12200 * )
      NEW M4 ( 12200 3000 ) VIA45 ;
END NETS
END DESIGN

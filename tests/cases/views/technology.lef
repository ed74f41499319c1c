VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.02 ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.02 ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.02 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.02 ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.02 ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.02 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.02 ;
END M7

LAYER V7
  TYPE CUT ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.02 ;
END M8

LAYER V8
  TYPE CUT ;
END V8

LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.02 ;
END M9

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M4 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V4 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M5 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V5 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M6 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V6 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M7 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA67

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V7 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA78

VIA VIA89 DEFAULT
  LAYER M8 ;
    RECT -0.02 -0.02 0.02 0.02 ;
  LAYER V8 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M9 ;
    RECT -0.02 -0.02 0.02 0.02 ;
END VIA89

END LIBRARY

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN camera_bridge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223560 149040 ) ;
PINS 3 ;
    - csi0_valid + NET csi0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 48 110940 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + FIXED ( 223512 70092 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 180012 148992 ) N ;
END PINS
END DESIGN

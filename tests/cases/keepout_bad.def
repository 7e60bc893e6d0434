VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
- inside_cell INVx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
- outside_cell INVx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 2 ;
- low_pin + NET low_net + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -100 -100 ) ( 100 100 )
    + PLACED ( 99900 70000 ) N ;
- high_pin + NET high_net + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M6 ( -100 -100 ) ( 100 100 )
    + PLACED ( 99900 80000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 72 + SHAPE FOLLOWPIN ( 50000 50000 ) ( 60000 50000 )
    NEW M6 288 + SHAPE STRIPE ( 70000 40000 ) ( 70000 100000 )
    NEW M1 0 + SHAPE STRIPE ( 80000 55000 ) VIA12
    NEW M6 0 + SHAPE STRIPE ( 70000 90000 ) VIA67 ;
END SPECIALNETS
NETS 2 ;
- low_net ( PIN low_pin ) + ROUTED M2 ( 45000 60000 ) ( 55000 * ) VIA23 ;
- high_net ( PIN high_pin ) + ROUTED M6 ( 50000 80000 ) ( 90000 * ) VIA67 ;
END NETS
FILLS 1 ;
- LAYER M3 RECT ( 60000 60000 ) ( 61000 61000 ) ;
END FILLS
END DESIGN

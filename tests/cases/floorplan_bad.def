VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orewa_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ring_low fakeregfile_128x64 + FIXED ( 1080 1080 ) N ;
    - u_ring_high fakeregfile_128x64 + FIXED ( 15444 1080 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10800 1080 ) FS ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30240 19980 ) N ;
END COMPONENTS
PINS 4 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 12012 21504 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + PLACED ( 11004 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 20012 21504 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 20972 21504 ) N ;
END PINS
NETS 5 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_flop_a D ) ;
    - rx_data[1] ( PIN rx_data[1] ) ( u_flop_b D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) ;
    - chain_0 ( u_flop_a QN ) ( u_flop_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop_b QN ) ;
END NETS
END DESIGN

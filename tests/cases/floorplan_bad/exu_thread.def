VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exu_thread ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59400 69120 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - bank0 fakeregfile_32x46 + FIXED ( 20000 20000 ) E ;
    - state_reg SDFHx1_ASAP7_75t_L + PLACED ( 20000 19800 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 30000 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 11000 0 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + FIXED ( 12000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( state_reg CLK ) ;
    - scan_in_0 ( PIN scan_in[0] ) ( state_reg SI ) ;
    - scan_out_0 ( PIN scan_out[0] ) ;
    - scan_out_1 ( PIN scan_out[1] ) ;
END NETS
END DESIGN

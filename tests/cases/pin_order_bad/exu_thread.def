VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exu_thread ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68904 71550 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -35775 ) ( 60 35775 )
        + FIXED ( 10000 35775 ) N ;
    - grant[0] + NET grant[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 30000 19 ) N ;
    - cand_valid[0] + NET cand_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 30500 1019 ) N ;
    - cand_valid[1] + NET cand_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 9 19 ) N ;
    - cand_mem[0] + NET cand_mem[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 31000 -100 ) N ;
    - halted + NET halted + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - grant[0] ( PIN grant[0] ) ;
    - cand_valid[0] ( PIN cand_valid[0] ) ;
    - cand_valid[1] ( PIN cand_valid[1] ) ;
    - cand_mem[0] ( PIN cand_mem[0] ) ;
    - halted ( PIN halted ) ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN

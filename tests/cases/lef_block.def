# ============================================================================
# lef_block.def: small outline with four pins, for the LEF check
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1152 1080 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -160 -500 ) ( 160 500 )
        + FIXED ( 300 540 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -160 -500 ) ( 160 500 )
        + FIXED ( 850 540 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 540 ) N ;
    - host_valid + NET host_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 600 1038 ) N ;
END PINS
END DESIGN

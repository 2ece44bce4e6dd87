VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulc_pol ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96876 96930 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1754 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 95580 FS DO 1754 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_state.u_frozen_ram.u_ram fakeram7_64x256 + FIRM ( 1080 25110 ) N ;
    - u_state.u_work_ram.u_ram fakeram7_64x256 + FIRM ( 62532 25110 ) N ;
    - held_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 48000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 50000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -12 -42 ) ( 12 42 ) + PLACED ( 51000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 52000 42 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( held_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( held_reg QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( held_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN

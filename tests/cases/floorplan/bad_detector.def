# Detector floorplan that breaks its targets on purpose, so that the
# floorplan check can be seen to reject it. The sample macro u_smp_a faces
# west, a scan flop sits in its halo, a plain flop is left, est_req_valid
# stands on the north edge, chain 1 is open and the core is nearly empty.
# Its die (132.3 um) and its few pins differ from the frozen outline and pins.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN detector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132300 132300 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2410 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 1080 130950 N DO 2410 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_smp_a.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) N ;
    - u_smp_b.u_macro fakeram_256x128 + FIXED ( 23200 1104 ) FN ;
    - u_dec.u_macro fakeram7_256x32 + FIXED ( 45320 1104 ) FN ;
    - chain_head SDFHx1_ASAP7_75t_R + PLACED ( 18360 40500 ) N ;
    - left_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 60480 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -65076 -144 ) ( 65076 144 )
        + FIXED ( 66156 126177 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -65070 -144 ) ( 65070 144 )
        + FIXED ( 66150 123477 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 74604 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 79116 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 79212 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 66636 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 66732 ) N ;
    - est_req_valid + NET est_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100020 132258 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 30000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 126177 ) ( 131232 126177 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 123477 ) ( 131232 123477 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( chain_head CLK ) ( left_plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_head SI ) + USE SIGNAL ;
    - chain_tail ( chain_head QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - est_req_valid ( PIN est_req_valid ) ( left_plain QN ) + USE SIGNAL ;
END NETS
END DESIGN

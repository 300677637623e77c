# Routed partition that breaks its targets on purpose, so that the target
# check can be seen to reject it: the core is nearly empty (under 20%
# utilization) and two of its four cells are SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN detector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132300 132300 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2410 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t 1080 130950 N DO 2410 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_smp_a.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) FN ;
    - u_smp_b.u_macro fakeram_256x128 + FIXED ( 23200 1104 ) FN ;
    - u_dec.u_macro fakeram7_256x32 + FIXED ( 45320 1104 ) FN ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 80000 60480 ) N ;
    - driver BUFx2_ASAP7_75t_SL + PLACED ( 81000 60480 ) N ;
    - repeater BUFx2_ASAP7_75t_SL + PLACED ( 82000 60480 ) N ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 83000 60480 ) N ;
END COMPONENTS
PINS 1 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132258 30000 ) N ;
END PINS
NETS 1 ;
    - in_valid ( PIN in_valid ) ( driver A ) + USE SIGNAL
      + ROUTED M4 ( 132258 30000 ) ( 81000 * ) ;
END NETS
END DESIGN

# Top that breaks its targets on purpose, so that the target check can be
# seen to reject it: the western channel is 14 um wide and the estimate
# stream's pins stand west of the sample stream's.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pusch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 403200 254000 ) ;
ROW ROW_0 asap7sc7p5t 121080 2160 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_det0 detector + FIXED ( 0 0 ) N ;
    - u_det1 detector + FIXED ( 0 134000 ) FS ;
    - u_det2 detector + FIXED ( 283200 0 ) FN ;
    - u_det3 detector + FIXED ( 283200 130000 ) S ;
    - u_merge.last SDFHx1_ASAP7_75t_R + PLACED ( 200000 2160 ) N ;
    - u_merge.buffer BUFx2_ASAP7_75t_R + PLACED ( 201000 2160 ) N ;
END COMPONENTS
PINS 18 ;
    - s_est_tvalid + NET s_est_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130000 42 ) N ;
    - s_est_tready + NET s_est_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 131000 42 ) N ;
    - s_est_tdata[0] + NET s_est_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 132000 42 ) N ;
    - s_est_tdata[1] + NET s_est_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133000 42 ) N ;
    - s_est_tuser[0] + NET s_est_tuser[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 134000 42 ) N ;
    - s_est_tlast + NET s_est_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 135000 42 ) N ;
    - s_smp_tvalid + NET s_smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 136000 42 ) N ;
    - s_smp_tready + NET s_smp_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 137000 42 ) N ;
    - s_smp_tdata[0] + NET s_smp_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 138000 42 ) N ;
    - s_smp_tdata[1] + NET s_smp_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 139000 42 ) N ;
    - s_smp_tuser[0] + NET s_smp_tuser[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140000 42 ) N ;
    - s_smp_tlast + NET s_smp_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 141000 42 ) N ;
    - m_sym_tvalid + NET m_sym_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 142000 42 ) N ;
    - m_sym_tready + NET m_sym_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 143000 42 ) N ;
    - m_sym_tdata[0] + NET m_sym_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 144000 42 ) N ;
    - m_sym_tdata[1] + NET m_sym_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 145000 42 ) N ;
    - m_sym_tid[0] + NET m_sym_tid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 146000 42 ) N ;
    - m_sym_tlast + NET m_sym_tlast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 147000 42 ) N ;
END PINS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN

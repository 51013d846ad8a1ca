VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dxb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 4860 7560 ) N ;
    - first_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) FS ;
    - last_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 8640 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dxb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 4 ;
    - root_buffer BUFx4_ASAP7_75t_R + PLACED ( 14040 14040 ) N ;
    - input_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 14040 ) N ;
    - u_slice0 dxb_slice + FIXED ( 5000 18000 ) N ;
    - u_slice2 dxb_slice + FIXED ( 5000 2000 ) FS ;
END COMPONENTS
END DESIGN

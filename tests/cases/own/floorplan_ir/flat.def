VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dxb_flat ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 257040 171450 ) ;
COMPONENTS 2 ;
    - u_delay.u_mem0.u_ram fakeram_256x64 + FIXED ( 30942 64704 ) FN ;
    - FILL_0_112 DECAPx10_ASAP7_75t_R + PLACED ( 60480 20250 ) N ;
END COMPONENTS
END DESIGN

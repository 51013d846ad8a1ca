VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dxb_slice ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 2 ;
- first SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- second SDFHx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
END COMPONENTS
END DESIGN

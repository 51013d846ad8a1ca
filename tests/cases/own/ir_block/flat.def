VERSION 5.8 ;
DESIGN dxb_flat ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 32000 ) ;
END DESIGN

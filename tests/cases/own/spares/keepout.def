# The base layout with a placement blockage over four fillers, decap DECAP_1 and spare_01_nor0.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dxb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40500 2430 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 730 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 730 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 N DO 730 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 FS DO 730 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1350 N DO 730 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1620 FS DO 730 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 1890 N DO 730 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 10044 810 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 20034 1080 ) FS ;
    - u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 25002 1350 ) N ;
    - u_out INVx1_ASAP7_75t_R + PLACED ( 38016 1620 ) FS ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - spare_00_gate0 ICGx1_ASAP7_75t_R + PLACED ( 3510 270 ) N ;
    - spare_00_clkbuf0 BUFx2_ASAP7_75t_R + PLACED ( 4482 270 ) N ;
    - spare_00_nand0 NAND2xp33_ASAP7_75t_R + PLACED ( 4752 270 ) N ;
    - spare_00_nor0 NOR2xp33_ASAP7_75t_R + PLACED ( 4968 270 ) N ;
    - spare_00_aoi0 AOI22xp33_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - spare_00_oai0 OAI22xp33_ASAP7_75t_R + PLACED ( 2484 540 ) FS ;
    - spare_00_xor0 XOR2xp5_ASAP7_75t_R + PLACED ( 2808 540 ) FS ;
    - spare_00_inv0 INVxp33_ASAP7_75t_R + PLACED ( 3294 540 ) FS ;
    - spare_00_tiehi0 TIEHIx1_ASAP7_75t_R + PLACED ( 3456 540 ) FS ;
    - spare_00_tielo0 TIELOx1_ASAP7_75t_R + PLACED ( 3618 540 ) FS ;
    - spare_01_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 28080 270 ) N ;
    - spare_01_gate0 ICGx1_ASAP7_75t_R + PLACED ( 29430 270 ) N ;
    - spare_01_clkbuf0 BUFx2_ASAP7_75t_R + PLACED ( 30402 270 ) N ;
    - spare_01_nand0 NAND2xp33_ASAP7_75t_R + PLACED ( 30672 270 ) N ;
    - spare_01_nor0 NOR2xp33_ASAP7_75t_R + PLACED ( 18036 1620 ) FS ;
    - spare_01_aoi0 AOI22xp33_ASAP7_75t_R + PLACED ( 28080 540 ) FS ;
    - spare_01_oai0 OAI22xp33_ASAP7_75t_R + PLACED ( 28404 540 ) FS ;
    - spare_01_xor0 XOR2xp5_ASAP7_75t_R + PLACED ( 28728 540 ) FS ;
    - spare_01_inv0 INVxp33_ASAP7_75t_R + PLACED ( 29214 540 ) FS ;
    - spare_01_tiehi0 TIEHIx1_ASAP7_75t_R + PLACED ( 29376 540 ) FS ;
    - spare_01_tielo0 TIELOx1_ASAP7_75t_R + PLACED ( 29538 540 ) FS ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 12042 270 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 17010 1890 ) N ;
    - DECAP_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 21006 810 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 16038 1890 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 16146 1890 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 16254 1890 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 17010 1620 ) FS ;
END COMPONENTS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 16000 1620 ) ( 20000 2160 ) ;
    - PLACEMENT RECT ( 16000 1620 ) ( 20000 2160 ) ;
END BLOCKAGES
END DESIGN

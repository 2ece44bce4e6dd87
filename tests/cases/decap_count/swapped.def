VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - DECAP_0_1 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - DECAP_0_5 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 2808 1080 ) N ;
    - DECAP_0_9 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
    - DECAP_1_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1350 ) FS ;
    - DECAP_1_3 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 3564 1350 ) FS ;
    - DECAP_1_7 DECAPx6_ASAP7_75t_SL + SOURCE DIST + PLACED ( 6480 1350 ) FS ;
    - DECAP_2_4 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 4320 1620 ) N ;
    - DECAP_3_0 DECAPx6_ASAP7_75t_SL
      + SOURCE DIST + PLACED ( 8640 1890 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1404 1080 ) N ;
    - FILLER_0_6 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 3348 1080 ) N ;
    - FILLER_1_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3888 1350 ) FS ;
    - FILLER_2_1 FILLERxp5_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 1620 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_1_Left_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - PHY_EDGE_ROW_2_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - PHY_EDGE_ROW_3_Left_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1890 ) FS ;
    - u_ring.byte_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - u_ring.byte_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1512 1620 ) N ;
    - u_ring._0112_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2970 1620 ) N ;
    - u_ring._0113_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3186 1620 ) N ;
    - u_ring._0111_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4644 1890 ) FS ;
    - u_ring._0114_ NAND2xp5_ASAP7_75t_SL + PLACED ( 4860 1890 ) FS ;
END COMPONENTS
PINS 1 ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 6480 0 ) N ;
END PINS
NETS 1 ;
    - ring_clk ( PIN ring_clk ) ( u_ring.byte_q\[0\]$_DFF_P_ CLK ) ( u_ring.byte_q\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lintel_agg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34320 24320 ) ;
COMPONENTS 13 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3000 3000 ) N ;
    - clock_copy BUFx2_ASAP7_75t_R + PLACED ( 13000 3000 ) N ;
    - clockgate_0 ICGx2_ASAP7_75t_L + PLACED ( 23000 3000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 19000 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 13000 19000 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 23000 19000 ) N ;
    - delay_0 HB1xp67_ASAP7_75t_R + PLACED ( 23000 8000 ) N ;
    - out_inv INVx1_ASAP7_75t_R + PLACED ( 3000 8000 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 13000 8000 ) N ;
    - spare_0_0_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 13000 12000 ) N ;
    - u_ram fakeregfile_64x64 + FIXED ( 30000 14000 ) N ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 6000 2160 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN

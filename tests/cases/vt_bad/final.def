VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 9 ;
    - u_core0 mce_core + FIXED ( 0 0 ) N ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u1 BUFx2_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - cts_buffer_1 BUFx4_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u3 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + FIXED ( 0 270 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_SL + PLACED ( 3300 0 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vxu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_or OR2x2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_shard0 nrt_shard + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - decap_0 DECAPx10_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_buf1 BUFx2_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_or0 OR2x2_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN

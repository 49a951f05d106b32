# Eight logic cells, six of them SLVT, with two taps and a decap that the
# SLVT share must leave out. Failing case of the SLVT share check. Written by hand.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_nand1 NAND2x1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - u_inv3 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bhola_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 14 ;
    - u_code_mem.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 27000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 27270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 2160 27540 ) N ;
    - u_lane0.acc_q SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - u_lane0.sum_0 FAx1_ASAP7_75t_SL + PLACED ( 30540 2160 ) N ;
    - u_lane0.sum_1 FAx1_ASAP7_75t_SL + PLACED ( 31080 2160 ) N ;
    - u_lane0.sat_0 AO21x1_ASAP7_75t_L + PLACED ( 31620 2160 ) N ;
    - u_lane0.sat_1 OA21x2_ASAP7_75t_SL + PLACED ( 30000 2430 ) FS ;
    - u_lane0.neg_0 XOR2x2_ASAP7_75t_L + PLACED ( 30540 2430 ) FS ;
    - u_lane0.neg_1 INVx1_ASAP7_75t_SL + PLACED ( 31080 2430 ) FS ;
    - u_lane0.buf_0 BUFx2_ASAP7_75t_L + PLACED ( 31620 2430 ) FS ;
    - u_lane0.and_0 AND2x2_ASAP7_75t_L + PLACED ( 30000 2700 ) N ;
    - u_lane0.nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 30540 2700 ) N ;
END COMPONENTS
END DESIGN

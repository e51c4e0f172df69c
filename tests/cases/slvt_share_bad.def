VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
COMPONENTS 40 ;
    - u_fast0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_fast1 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_fast2 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_fast3 NAND2x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_logic0 NAND2x1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - u_logic1 NAND2x1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_logic2 NAND2x1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_logic3 NAND2x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_logic4 NAND2x1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_logic5 NAND2x1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 2160 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 216 2160 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 432 2160 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 648 2160 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 1296 2160 ) N ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + PLACED ( 1512 2160 ) N ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + PLACED ( 1728 2160 ) N ;
    - FILLER_9 FILLERxp5_ASAP7_75t_R + PLACED ( 1944 2160 ) N ;
    - FILLER_10 FILLERxp5_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - FILLER_11 FILLERxp5_ASAP7_75t_R + PLACED ( 2376 2160 ) N ;
    - FILLER_12 FILLERxp5_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - FILLER_13 FILLERxp5_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - FILLER_14 FILLERxp5_ASAP7_75t_R + PLACED ( 3024 2160 ) N ;
    - FILLER_15 FILLERxp5_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - FILLER_16 FILLERxp5_ASAP7_75t_R + PLACED ( 3456 2160 ) N ;
    - FILLER_17 FILLERxp5_ASAP7_75t_R + PLACED ( 3672 2160 ) N ;
    - FILLER_18 FILLERxp5_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
    - FILLER_19 FILLERxp5_ASAP7_75t_R + PLACED ( 4104 2160 ) N ;
    - FILLER_20 FILLERxp5_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - FILLER_21 FILLERxp5_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - FILLER_22 FILLERxp5_ASAP7_75t_R + PLACED ( 4752 2160 ) N ;
    - FILLER_23 FILLERxp5_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - FILLER_24 FILLERxp5_ASAP7_75t_R + PLACED ( 5184 2160 ) N ;
    - FILLER_25 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - FILLER_26 FILLERxp5_ASAP7_75t_R + PLACED ( 5616 2160 ) N ;
    - FILLER_27 FILLERxp5_ASAP7_75t_R + PLACED ( 5832 2160 ) N ;
    - FILLER_28 FILLERxp5_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - FILLER_29 FILLERxp5_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
END COMPONENTS
END DESIGN

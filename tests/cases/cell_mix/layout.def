# -----------------------------------------------------------------------------
# layout.def : placed cells with too many SLVT cells
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rndv_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2214 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 41 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 41 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 41 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 41 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - nand2xp5_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - nand2xp5_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - nand2xp5_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - nand2xp5_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - invx2_4 INVx2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - invx2_5 INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - nand2xp5_6 NAND2xp5_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - nand2xp5_7 NAND2xp5_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - nand2xp5_8 NAND2xp5_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - nand2xp5_9 NAND2xp5_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - nand2xp5_10 NAND2xp5_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - nand2xp5_11 NAND2xp5_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
    - dffhqnx1_12 DFFHQNx1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
    - dffhqnx1_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bicm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 5130 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - TAP_0_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - TAP_0_right TAPCELL_ASAP7_75t_R + PLACED ( 5346 2160 ) N ;
    - TAP_1_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - TAP_1_right TAPCELL_ASAP7_75t_R + PLACED ( 5346 2430 ) N ;
    - TAP_2_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - TAP_2_right TAPCELL_ASAP7_75t_R + PLACED ( 5346 2700 ) N ;
    - u_precoder/slow_0 BUFx2_ASAP7_75t_SL + PLACED ( 2268 2160 ) N ;
    - u_precoder/slow_1 BUFx2_ASAP7_75t_SL + PLACED ( 2592 2160 ) N ;
    - u_precoder/slow_2 BUFx2_ASAP7_75t_SL + PLACED ( 2916 2160 ) N ;
    - u_precoder/slow_3 BUFx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_precoder/logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2268 2430 ) N ;
    - u_precoder/logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2592 2430 ) N ;
    - u_precoder/logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 2916 2430 ) N ;
    - u_precoder/logic_3 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - u_precoder/logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 3564 2430 ) N ;
    - u_precoder/logic_5 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 2430 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2322 2700 ) N ;
    - FILLER_2 FILLERxp5_ASAP7_75t_R + PLACED ( 2376 2700 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 2430 2700 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 2484 2700 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - FILLER_6 FILLERxp5_ASAP7_75t_R + PLACED ( 2592 2700 ) N ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + PLACED ( 2646 2700 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bicm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - TAP_0_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - TAP_0_right TAPCELL_ASAP7_75t_R + PLACED ( 12906 2160 ) N ;
    - TAP_1_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - TAP_1_right TAPCELL_ASAP7_75t_R + PLACED ( 12906 2430 ) N ;
    - TAP_2_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - TAP_2_right TAPCELL_ASAP7_75t_R + PLACED ( 12906 2700 ) N ;
    - TAP_3_left TAPCELL_ASAP7_75t_R + PLACED ( 2160 2970 ) N ;
    - TAP_3_right TAPCELL_ASAP7_75t_R + PLACED ( 12906 2970 ) N ;
    - u_link/cell_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - u_link/cell_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - u_link/cell_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - u_link/cell_reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 6318 2160 ) N ;
    - u_link/cell_reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 7668 2160 ) N ;
    - u_link/cell_reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2430 ) N ;
    - u_link/cell_reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2430 ) N ;
    - u_link/cell_reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 4968 2430 ) N ;
    - u_link/cell_reg_8 SDFHx1_ASAP7_75t_R + PLACED ( 6318 2430 ) N ;
    - u_link/cell_reg_9 SDFHx1_ASAP7_75t_R + PLACED ( 7668 2430 ) N ;
    - u_link/cell_reg_10 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
    - u_link/cell_reg_11 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2700 ) N ;
    - u_link/cell_reg_12 SDFHx1_ASAP7_75t_R + PLACED ( 4968 2700 ) N ;
    - u_link/cell_reg_13 SDFHx1_ASAP7_75t_R + PLACED ( 6318 2700 ) N ;
    - u_link/cell_reg_14 SDFHx1_ASAP7_75t_R + PLACED ( 7668 2700 ) N ;
    - u_link/cell_reg_15 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2970 ) N ;
    - u_link/cell_reg_16 SDFHx1_ASAP7_75t_R + PLACED ( 3618 2970 ) N ;
    - u_link/cell_reg_17 SDFHx1_ASAP7_75t_R + PLACED ( 4968 2970 ) N ;
    - u_link/cell_reg_18 SDFHx1_ASAP7_75t_R + PLACED ( 6318 2970 ) N ;
    - u_link/cell_reg_19 SDFHx1_ASAP7_75t_R + PLACED ( 7668 2970 ) N ;
END COMPONENTS
END DESIGN

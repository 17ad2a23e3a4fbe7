# a core of four rows filled to about 80%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN overfull ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 540 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 810 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 648 1080 ) FS ;
    - adder_0 FAx1_ASAP7_75t_R + PLACED ( 1728 270 ) N ;
    - adder_1 FAx1_ASAP7_75t_R + PLACED ( 1728 540 ) FS ;
    - adder_2 FAx1_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2592 1080 ) FS ;
END COMPONENTS
END DESIGN

# Bad case for the utilization check: a routed slice far below its target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_utilization_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - inv2 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
END COMPONENTS
NETS 1 ;
    - net0 ( inv0 Y ) ( inv1 A )
      + ROUTED M2 ( 1134 648 ) ( 1674 * ) ;
END NETS
END DESIGN

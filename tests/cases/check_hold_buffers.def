# Bad case for the hold-buffer check: hold buffers and a delay cell take 19% of the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_hold_buffers ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - nand0 NAND2xp33_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - nand1 NAND2xp33_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5940 540 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 540 ) N ;
    - delay0 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7020 540 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN

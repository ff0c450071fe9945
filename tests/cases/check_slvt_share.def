# Bad case for the SLVT check: three of ten logic cells are SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_slvt_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - inv2 INVx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - inv3 INVx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - nand0 NAND2xp33_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - nand1 NAND2xp33_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - buf0 BUFx2_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - buf1 BUFx2_ASAP7_75t_SL + PLACED ( 4860 540 ) N ;
    - buf2 BUFx2_ASAP7_75t_SL
      + PLACED ( 5400 540 ) N ;
    - nor0 NOR2xp33_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN

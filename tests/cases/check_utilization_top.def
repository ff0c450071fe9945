# Bad case for the channel check: one plain channel between stacked slices is 15 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_utilization_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 254000 160000 ) ;
ROW ROW_0 asap7sc7p5t 102000 0 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 102000 80000 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 102000 100000 N DO 925 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 oct_slice + FIXED ( 0 0 ) FN ;
    - u_slice1 oct_slice + FIXED ( 154000 0 ) N ;
    - u_slice2 oct_slice + FIXED ( 0 82000 ) FN ;
    - u_slice3 oct_slice + FIXED ( 154000 77000 ) N ;
END COMPONENTS
NETS 1 ;
    - net0 ( u_slice0 busy ) ( u_slice1 busy )
      + ROUTED M6 ( 100000 1000 ) ( 154000 * ) ;
END NETS
END DESIGN

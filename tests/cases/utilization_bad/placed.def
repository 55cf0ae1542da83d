VERSION 5.8 ;
DESIGN lsc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 37 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 37 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 37 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 37 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_inv0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_inv1 INVx1_ASAP7_75t_L + PLACED ( 216 0 ) N ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- u_inv3 INVx1_ASAP7_75t_SL + PLACED ( 216 270 ) FS ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 432 0 ) N ;
END COMPONENTS
END DESIGN

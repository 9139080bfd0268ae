# Bad case for scripts/check_utilization: two rows of 40 sites (1.166 um2),
# a placement blockage over their east quarter, and cells covering 90% of the
# free core (80% allowed). The fill cell is not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) FS ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2160 ) FS ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 2376 2160 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2538 2160 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - buf_0 BUFx4_ASAP7_75t_SL + PLACED ( 2160 2430 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2700 2160 ) ( 3240 2700 ) ;
END BLOCKAGES
END DESIGN

# Bad case for scripts/check_slvt: 4 of the 10 logic cells are SLVT (40%).
# The tap, the fill and the macro are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 13 ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 1296 2160 ) N ;
    - slvt_2 BUFx4_ASAP7_75t_SL + PLACED ( 1512 2160 ) N ;
    - slvt_3 BUFx4_ASAP7_75t_SL + PLACED ( 1944 2160 ) N ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
    - rvt_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - rvt_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - rvt_2 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - rvt_3 NAND2xp5_ASAP7_75t_R + PLACED ( 3456 2430 ) FS ;
    - rvt_4 BUFx12f_ASAP7_75t_R + PLACED ( 3672 2430 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - ram_0 fakeregfile_32x46 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN

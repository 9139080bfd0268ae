# Final layout for the bad cases of tools/count_hold_cells: three hold cells,
# and a register whose name only begins with "hold".
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 6 ;
    - hold12 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 2160 ) N ;
    - hold13 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1296 2160 ) N ;
    - hold3071 HB3xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 2160 ) N ;
    - hold_index\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - _4711_ NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2592 2160 ) N ;
END COMPONENTS
END DESIGN

# Bad case for scripts/check_m7_tracks. Reserved tracks lie at x = 16 + 192 k
# and must be cleared by 48 (half the wire and the spacing). Six shapes break
# that: the VDD stripe at 400, net_a's wire at 208, net_c's via next to 592,
# net_d's jog over 1168, net_e's patch next to 1360 and the pin at 1552.
# net_b (at 80, exactly 48 clear), the VDD via at 688 and net_f stay clean.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 1 ;
    - via6_7_demo + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ENCLOSURE 11 0 0 11 + ROWCOL 2 1 ;
END VIAS
PINS 1 ;
    - dram_bus + NET dram_bus + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + PLACED ( 1552 1984 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 64 + SHAPE STRIPE ( 400 0 ) ( 400 2000 )
      NEW M7 0 + SHAPE STRIPE ( 688 1000 ) via6_7_demo ;
END SPECIALNETS
NETS 7 ;
    - net_a + ROUTED M7 ( 208 100 ) ( 208 900 ) + USE SIGNAL ;
    - net_b + ROUTED M7 ( 80 100 ) ( 80 900 ) + USE SIGNAL ;
    - net_c + ROUTED M6 ( 500 300 ) ( 560 300 ) VIA67 + USE SIGNAL ;
    - net_d + ROUTED M7 ( 1100 500 ) ( 1180 500 ) + USE SIGNAL ;
    - net_e + ROUTED M7 ( 1264 700 ) ( 1264 900 )
      NEW M7 ( 1264 900 ) RECT ( -16 -30 60 30 ) + USE SIGNAL ;
    - net_f + ROUTED M2 ( 100 1500 ) ( 300 1500 ) VIA23 ( 300 1700 ) + USE SIGNAL ;
    - dram_bus ( PIN dram_bus ) + USE SIGNAL ;
END NETS
END DESIGN

# Bad case for scripts/check_sensor_ir: the sensor where the floorplan puts
# it, with voltage maps beside this file in which its VDD terminal sits 8.8 mV
# below 0.63 V (6.3 mV allowed).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186548 373096 ) ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 8640 2160 ) FN ;
    - u_sensor thermal_sensor + FIXED ( 78246 15120 ) N + HALO 5000 5000 5000 5000 ;
    - u_reg_block.u_sensor_if.code_fresh$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 90180 337770 ) S ;
END COMPONENTS
END DESIGN

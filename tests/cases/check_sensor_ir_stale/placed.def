# Bad case for scripts/check_sensor_ir: voltage maps of an earlier placement.
# Their sensor rows sit at the terminal nodes of a sensor 0.108 um further
# east, within the sensor and well within 6.3 mV, so they are no reading at
# the pins of the sensor below.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186401 372802 ) ;
COMPONENTS 2 ;
    - u_sensor thermal_sensor + FIXED ( 78138 15120 ) N + HALO 5000 5000 5000 5000 ;
    - u_reg_block.u_sensor_if.code_fresh$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 89856 338040 ) N ;
END COMPONENTS
END DESIGN

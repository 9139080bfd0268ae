# Deliberately bad placement for scripts/check_floorplan: a squat die, banks 0
# and 1 not mirrored, the sensor too high with neither halo nor an M4
# keep-out, a host pin on the east edge, a supply strap on a reserved M7
# track, M7 routing tracks on the reserved positions, a chain that skips a
# scan flop and a flop left without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ackee_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170100 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 3130 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 297570 FS DO 3130 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2657 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 4687 STEP 64 LAYER M7 ;
COMPONENTS 26 ;
    - g_bank\[0\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 5184 2160 ) N ;
    - g_bank\[1\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 34560 2160 ) N ;
    - g_bank\[2\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 119232 2160 ) FN ;
    - g_bank\[3\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 148608 2160 ) N ;
    - g_bank\[4\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 5184 91800 ) FN ;
    - g_bank\[5\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 34560 91800 ) N ;
    - g_bank\[6\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 62208 91800 ) FN ;
    - g_bank\[7\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 91584 91800 ) N ;
    - g_bank\[8\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 119232 91800 ) FN ;
    - g_bank\[9\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 148608 91800 ) N ;
    - g_bank\[10\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 5184 210060 ) FN ;
    - g_bank\[11\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 34560 210060 ) N ;
    - g_bank\[12\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 62208 210060 ) FN ;
    - g_bank\[13\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 91584 210060 ) N ;
    - g_bank\[14\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 119232 210060 ) FN ;
    - g_bank\[15\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 148608 210060 ) N ;
    - g_head\[0\].u_snoop_queue.u_ram.u_macro fakeregfile_32x46 + FIXED ( 22464 182520 ) N ;
    - g_head\[1\].u_snoop_queue.u_ram.u_macro fakeregfile_32x46 + FIXED ( 39744 182520 ) N ;
    - g_head\[2\].u_snoop_queue.u_ram.u_macro fakeregfile_32x46 + FIXED ( 22464 200880 ) N ;
    - g_head\[3\].u_snoop_queue.u_ram.u_macro fakeregfile_32x46 + FIXED ( 39744 200880 ) N ;
    - u_sensor thermal_sensor + FIXED ( 70038 30240 ) N ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 60540 60000 ) N ;
    - chain_skipped SDFHx1_ASAP7_75t_R + PLACED ( 61080 60000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 33000 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 61620 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150000 ) N ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 170058 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + FIXED ( 42 11000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -400 -149000 ) ( 400 149000 )
        + FIXED ( 4400 150000 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 70038 30240 ) ( 100038 54240 ) ;
    - LAYER M2 RECT ( 70038 30240 ) ( 100038 54240 ) ;
    - LAYER M3 RECT ( 70038 30240 ) ( 100038 54240 ) ;
    - LAYER M7 RECT ( 0 0 ) ( 32 300000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 300000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 19216 2160 ) ( 19216 297840 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_leaf ( clock_buffer Y ) ( chain_first CLK ) ( chain_second CLK ) ( chain_skipped CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) + USE SIGNAL ;
    - first_output ( chain_first QN ) ( chain_second SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - host_req_valid ( PIN host_req_valid ) ( chain_skipped D ) + USE SIGNAL ;
END NETS
END DESIGN

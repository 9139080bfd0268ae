# Ackee-DIR scan shift mode (ps, fF)

# Shift clocks
# The tester drives both clock ports at 200 MHz. Chains never cross domains.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test controls
# Shift: every flop takes its scan input and every clock gate is open.
# test_mode also routes the raw resets past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival clk_reg]

# Scan chains
# At 200 MHz the 5000 ps cycle is split 2000 ps outside the block on each side
# (the tester's skew and the chip's pad and routing delay), which leaves 3000 ps
# inside for a buffered route from any edge to the first or last flop of a
# chain. Chains 0 to 15 shift on clk and chain 16 on clk_reg.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$register_edge -max 2000 [get_ports scan_in[16]]
set_input_delay {*}$register_edge -min 0 [get_ports scan_in[16]]
set_output_delay {*}$register_edge -max 2000 [get_ports scan_out[16]]
set_output_delay {*}$register_edge -min 0 [get_ports scan_out[16]]

# Functional ports
# The tester holds the functional inputs and ignores the outputs while it
# shifts, so they have no budget in this mode. A bound of one shift period
# still covers every path through them.
set functional_inputs [get_ports {host_req_valid host_req_hdr[*] dram_req_ready dev_req_valid dev_req_hdr[*] snp*_credit rsp*_valid rsp*_msg[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {host_req_ready host_rwd_ready dram_req_valid dram_req_hdr[*] dev_req_ready dev_gnt_valid dev_gnt_tag[*] snp*_valid snp*_msg[*] reg_ack reg_rdata[*]}]
set_max_delay 5000 -ignore_clock_latency -from $functional_inputs
set_max_delay 5000 -ignore_clock_latency -to $functional_outputs
# No hold relation while shifting, see above.
set_false_path -hold -from $functional_inputs
# No hold relation while shifting, see above.
set_false_path -hold -to $functional_outputs

# Clock crossings
# The two shift clocks come from separate tester channels and are treated as
# unrelated. Functional crossings keep a bound of one shift period; no chain
# crosses, so no shift path depends on it.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold across the unrelated clocks, see above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold across the unrelated clocks, see above.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Asynchronous resets
# The tester holds both resets steady while it shifts. With test_mode set they
# reach the registers' reset logic directly, bounded by one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

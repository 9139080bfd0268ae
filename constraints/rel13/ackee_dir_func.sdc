# Ackee-DIR functional mode, 1.2 GHz speed grade (ps, fF)

# Core clock
# 832 ps, not 833, because the testbench's 1 ps step would round 833.3 to 834.
# A build may set another period in CLK_PERIOD_PS.
set clk_period 832
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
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
# Scan and the reset bypass are off in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival clk_reg]

# Host requests, west
set host_inputs [get_ports {host_req_valid host_req_hdr[*]}]
set host_outputs [get_ports {host_req_ready host_rwd_ready}]
set_input_delay {*}$core_edge -max 400 $host_inputs
set_input_delay {*}$core_edge -min 0 $host_inputs
set_output_delay {*}$core_edge -max 400 $host_outputs
set_output_delay {*}$core_edge -min 0 $host_outputs

# DRAM side, east
set dram_inputs [get_ports dram_req_ready]
set dram_outputs [get_ports {dram_req_valid dram_req_hdr[*]}]
set_input_delay {*}$core_edge -max 500 $dram_inputs
set_input_delay {*}$core_edge -min 0 $dram_inputs
set_output_delay {*}$core_edge -max 500 $dram_outputs
set_output_delay {*}$core_edge -min 0 $dram_outputs

# Device reads, east
set device_inputs [get_ports {dev_req_valid dev_req_hdr[*]}]
set device_outputs [get_ports {dev_req_ready dev_gnt_valid dev_gnt_tag[*]}]
set_input_delay {*}$core_edge -max 450 $device_inputs
set_input_delay {*}$core_edge -min 0 $device_inputs
set_output_delay {*}$core_edge -max 450 $device_outputs
set_output_delay {*}$core_edge -min 0 $device_outputs

# Snoops and responses, west
set snoop_inputs [get_ports {snp*_credit rsp*_valid rsp*_msg[*]}]
set snoop_outputs [get_ports {snp*_valid snp*_msg[*]}]
set_input_delay {*}$core_edge -max 450 $snoop_inputs
set_input_delay {*}$core_edge -min 0 $snoop_inputs
set_output_delay {*}$core_edge -max 450 $snoop_outputs
set_output_delay {*}$core_edge -min 0 $snoop_outputs

# Register port, north
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 3500 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 3500 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Clock crossings
# clk and clk_reg are asynchronous and meet only at handshake synchronizers
# whose data is held from request to acknowledge. Each crossing gets one core
# period, so the data settles before the request's first synchronizer stage
# can resolve; hold has no meaning across unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold across the unrelated clocks, see above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold across the unrelated clocks, see above.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# Asynchronous resets
# Each reset port feeds only its two-flop synchronizer. The bound of one period
# of the synchronizer's clock keeps the route short; the edge itself may land
# anywhere in the cycle.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_reg_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# Scan ports
# With scan_en held low, scan_in reaches only scan inputs that capture
# nothing and scan_out is read by no one, so the ports have no budget in this
# mode. A bound of one core period keeps their wires short all the same.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_in[*]]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports scan_out[*]]
# No hold relation in mission mode, see above.
set_false_path -hold -from [get_ports scan_in[*]]
# No hold relation in mission mode, see above.
set_false_path -hold -to [get_ports scan_out[*]]

../../rtl/sync_2ff.sv
../../rtl/reset_sync.sv
../../rtl/sensor_if.sv
../../rtl/reg_block.sv
../../rtl/core_regs.sv
../../views/thermal_sensor.v
reg_block_tb.sv

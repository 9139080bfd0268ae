# Root buffer of the clk tree (release 1.3)
# With its slower edges and fewer buffers the 1.3 tree reaches the registers
# about 12 ps earlier than 1.2's at every corner, and the top is balanced to
# 1.2's. One buffer between the clk port and the tree's root adds that back
# to every clock pin alike.
set root_net [get_nets -of_objects [get_ports clk]]
insert_buffer -buffer_cell [get_lib_cells */$::env(CLOCK_ROOT_BUFFER)] -net $root_net \
  -buffer_name clk_root -net_name clk_root

# Synthesis of ackee_dir with gatesyn, from tools/tools.mk
# Inputs come from the environment: SYNTH_LIBS (Liberty, macros last),
# SYNTH_SOURCES, SYNTH_SDC, SYNTH_DONT_USE, SYNTH_OUT (folder), DESIGN_NAME,
# and SYNTH_EFFORT where a build sets one.

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count 4

# Libraries
# The first file sets the units (ps, fF), so the macros' ns views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops must map to DFFHQN, whose SDFH twins the scan swap puts in later.
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Register policy
# Every register of the RTL stays under its own name, with the stored value
# never inverted, so the sign-off comparison with the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, including those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out_dir/stages {*}$effort

report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v

# Timing model of the block at one corner, in functional mode
source $::env(FLOW_DIR)/handoff_load.tcl
handoff_load $::env(HANDOFF_CORNER) $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(HANDOFF_CORNER) \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_RAW_LIB)

# Clock tree arcs
# The model's clock tree arcs give the earliest and the latest clock pin. In
# release 1.2 the earliest is an SRAM tap, clocked early on purpose, and a
# top that takes the arcs off the block's latency then sees the registers up
# to 60 ps early. With HANDOFF_TREE_ARCS = mean, the offsets written here
# move both arcs in the Liberty step to the registers' mean early and late
# arrival, which is what a top balanced to the mean gives them.
if {$::env(HANDOFF_TREE_ARCS) eq "mean"} {
  set block [ord::get_db_block]
  set stream [open $::env(HANDOFF_TREE_OFFSETS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      set early {}
      set late {}
      set earliest ""
      set latest ""
      foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set min [get_property $pin arrival_min_$edge]
        set max [get_property $pin arrival_max_$edge]
        if {$min eq "" || $min eq "INF" || $max eq "" || $max eq "INF"} continue
        if {$earliest eq "" || $min < $earliest} { set earliest $min }
        if {$latest eq "" || $max > $latest} { set latest $max }
        set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
        if {![$master isBlock]} {
          lappend early $min
          lappend late $max
        }
      }
      if {![llength $early]} {
        error "no register arrivals of $name"
      }
      set min_arc [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
      set max_arc [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
      puts $stream [format "%s %s %.2f %.2f" $name $edge [expr {$min_arc - $earliest}] [expr {$max_arc - $latest}]]
    }
  }
  close $stream
}

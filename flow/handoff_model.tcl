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
#
# The layout tool writes the arcs without the on-chip variation derates, which
# the arrivals here and the model's own tables carry, so mean leaves the min
# arc late and the max arc early and every port check through the model
# pessimistic. With derated-mean the arcs are set to the derated mean itself.
set tree_arcs $::env(HANDOFF_TREE_ARCS)
if {$tree_arcs ni {"" mean derated-mean}} {
  error "HANDOFF_TREE_ARCS is $tree_arcs: empty, mean or derated-mean"
}
if {$tree_arcs in {mean derated-mean}} {
  set block [ord::get_db_block]
  set stream [open [expr {$tree_arcs eq "mean" ? $::env(HANDOFF_TREE_OFFSETS) : $::env(HANDOFF_TREE_TARGETS)}] w]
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
      if {$tree_arcs eq "mean"} {
        puts $stream [format "%s %s %.2f %.2f" $name $edge [expr {$min_arc - $earliest}] [expr {$max_arc - $latest}]]
      } else {
        set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
        puts $stream [format "%s %s %.2f %.2f" $name $edge [expr {$min_arc - $edge_time}] [expr {$max_arc - $edge_time}]]
      }
    }
  }
  close $stream
}

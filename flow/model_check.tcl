# Port timing of the block at one corner, flat or through its timing model
source $::env(FLOW_DIR)/handoff_load.tcl
set corner $::env(MODEL_CHECK_CORNER)
set mode $::env(MODEL_CHECK_MODE)

# Flat: the routed database and its parasitics, clocks propagated. The
# budgets count from the register that at_mean_arrival picks, late for setup
# and early for hold, and the model session takes the same two arrivals.
if {$::env(MODEL_CHECK_VIEW) eq "flat"} {
  handoff_load $corner $::env(MODEL_CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_CHECK_SDC)
  set_propagated_clock [all_clocks]
  set insertion {}
  foreach clock {clk clk_reg} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
      error "$clock has no reference register: no clock tree?"
    }
    with_output_to_variable text {report_arrival -digits 3 $reference}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $reference]"
    }
    dict set insertion $clock [list [mean_clock_arrival $clock] $early $late [get_full_name $reference]]
  }
} else {
  # Model: the wrapper around the block's cell, each clock ideal with the
  # flat session's early and late arrival at the reference as its latency.
  # The timer takes the model's clock tree arcs off that latency at the
  # block's clock pin, so the internal registers see the edge where the
  # neighbours do, as on a top balanced to the mean. One latency for both
  # sides would drop the early and late spread that the flat budgets carry.
  foreach lib [handoff_libraries $corner] {
    read_liberty $lib
  }
  read_liberty $::env(MODEL_CHECK_LIB)
  read_verilog $::env(MODEL_CHECK_WRAPPER)
  link_design $::env(DESIGN_NAME)_wrapper
  read_sdc $::env(MODEL_CHECK_SDC)

  set stream [open $::env(MODEL_CHECK_FLAT)]
  set insertion {}
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "insertion"} {
      dict set insertion [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $stream
  foreach clock {clk clk_reg} {
    if {![dict exists $insertion $clock]} {
      error "$::env(MODEL_CHECK_FLAT) gives no insertion of $clock"
    }
    lassign [dict get $insertion $clock] mean early late
    set_clock_latency -min $early [get_clocks $clock]
    set_clock_latency -max $late [get_clocks $clock]
  }
}

# Port groups
if {$mode eq "func"} {
  set groups {host host_* dram dram_* dev dev_* snp snp* rsp rsp* reg reg_*}
} else {
  set groups {scan scan_*}
}

proc worst_slack {ports side {way -from}} {
  set worst ""
  foreach end [find_timing_paths $way $ports -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Late arrivals for max and early ones for min, over the rising and falling
# data of every clock edge that reaches the ports
proc extreme_arrival {ports side} {
  set times {}
  foreach port $ports {
    with_output_to_variable text {report_arrival -digits 3 $port}
    foreach {pair early late} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
      lappend times [list [expr {$side eq "max" ? $late : $early}] [get_full_name $port]]
    }
  }
  if {![llength $times]} {
    return ""
  }
  set times [lsort -real -index 0 $times]
  return [expr {$side eq "max" ? [lindex $times end] : [lindex $times 0]}]
}

# Figures, with an end line so that a session cut short shows
set stream [open $::env(MODEL_CHECK_FIGURES) w]
puts $stream "view $::env(MODEL_CHECK_VIEW) $mode $corner"
if {$::env(MODEL_CHECK_VIEW) eq "flat"} {
  puts $stream "read $::env(HANDOFF_DATABASE) $::env(MODEL_CHECK_SPEF)"
} else {
  puts $stream "read $::env(MODEL_CHECK_LIB)"
}
dict for {clock arrival} $insertion {
  lassign $arrival mean early late reference
  puts $stream [format "insertion %s %.3f %.3f %.3f %s" $clock $mean $early $late $reference]
}
foreach {group pattern} $groups {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  puts $stream "ports $group [llength $inputs] [llength $outputs]"
  if {[llength $inputs]} {
    foreach {check side} {setup max hold min} {
      set worst [worst_slack $inputs $side]
      puts $stream "$group $check [expr {$worst eq "" ? "none" : [join $worst]}]"
    }
  }
  if {[llength $outputs]} {
    foreach {check side} {latest max earliest min} {
      set extreme [extreme_arrival $outputs $side]
      puts $stream "$group $check [expr {$extreme eq "" ? "none" : [join $extreme]}]"
    }
    foreach {check side} {output-setup max output-hold min} {
      set worst [worst_slack $outputs $side -to]
      puts $stream "$group $check [expr {$worst eq "" ? "none" : [join $worst]}]"
    }
  }
}
puts $stream end
close $stream

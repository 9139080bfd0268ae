# Worst setup paths of a stage database with the clock arrivals at both ends
foreach variable {PATH_SKEW_DATABASE PATH_SKEW_SDC PATH_SKEW_PARASITICS PATH_SKEW_PATHS PATH_SKEW_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "report_path_skew: $variable is not set"
  }
}
foreach file [list $::env(PATH_SKEW_DATABASE) $::env(PATH_SKEW_SDC)] {
  if {![file readable $::env(RESULTS_DIR)/$file]} {
    error "report_path_skew: cannot read $::env(RESULTS_DIR)/$file"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_SKEW_DATABASE) $::env(PATH_SKEW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics $::env(PATH_SKEW_PARASITICS)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Clock pin of the register or macro that a path pin belongs to, or "" at a port
proc clock_pin {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [get_pins "[get_full_name $cell]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

proc leaf_net {pin} {
  if {$pin eq ""} {
    return "port"
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "" ? "-" : [get_full_name $net]}]
}

# Clock nets from a clock pin up to the root, through buffers, inverters and
# clock gates
proc clock_branch {pin} {
  set nets {}
  if {$pin eq ""} {
    return $nets
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [llength $nets] < 32} {
    lappend nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    set input [$driver findITerm A]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

# Last clock net that two clock pins share, with the buffer levels below it
# on each side
proc clock_split {launch_pin capture_pin} {
  set launch_nets [clock_branch $launch_pin]
  set capture_nets [clock_branch $capture_pin]
  foreach net $launch_nets {
    set below [lsearch -exact $capture_nets $net]
    if {$below >= 0} {
      return "$net [lsearch -exact $launch_nets $net]/$below"
    }
  }
  return "-"
}

# Hold buffers: the cells that only hold repair may use, or the names it gives
set hold_masters {}
if {[info exists ::env(HOLD_REPAIR_CELLS)]} {
  set hold_masters $::env(HOLD_REPAIR_CELLS)
}
proc hold_buffer {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    return $master
  }
  foreach pattern $::hold_masters {
    if {[string match $pattern $master]} {
      return $master
    }
  }
  return ""
}

# Hold buffers on a path, each with the delay from its input to its output
proc path_hold_buffers {end} {
  set found {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      lassign $previous previous_pin previous_arrival
      set cell [get_cells -of_objects $pin]
      set master [hold_buffer $cell]
      if {$master ne "" && [get_property $pin direction] eq "output"} {
        lappend found [format "%s %s (%.1f)" [get_full_name $cell] [regsub {_ASAP7_75t_.*$} $master ""] \
          [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous [list $pin $arrival]
  }
  return $found
}

# Paths
# An optional start and end pattern (cells) narrows the search, for example
# to the paths from the recall tables to the banks.
set filters {}
set scope ""
foreach {variable option} {PATH_SKEW_FROM from PATH_SKEW_TO to} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend filters -$option [get_cells $::env($variable)]
    append scope " $option $::env($variable)"
  }
}
set count $::env(PATH_SKEW_PATHS)
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack -corner slow {*}$filters]
set ends [lrange $ends 0 [expr {$count - 1}]]
if {![llength $ends]} {
  error "report_path_skew: no setup paths in $::env(PATH_SKEW_DATABASE)"
}

# Table
# The launch arrival is the late one at the start's clock pin, which at the
# slow corner is the latest of all corners. Ports launch from outside the
# tree, so their rows have no launch and no skew.
set report [open $::env(PATH_SKEW_REPORT) w]
set wires [expr {$::env(PATH_SKEW_PARASITICS) eq "-global_routing" ? "the global routes" : "the placement"}]
puts $report "# $count worst setup paths$scope of $::env(PATH_SKEW_DATABASE) at the slow corner, wires\
  from $wires; times in ps, skew is launch less capture"
set rows {}
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch_pin [clock_pin $start]
  set capture_pin [clock_pin $finish]
  set launch [expr {$launch_pin eq "" ? "" : [get_property $launch_pin arrival_max_rise]}]
  lappend rows [list $start $finish $launch_pin $capture_pin [get_property $end slack] $launch \
    [ps [$end target_clk_delay]] [ps [$end check_crpr]] [path_hold_buffers $end]]
}

# Without the derates on the clock the same path shows what the tree itself
# gives it. Its early and late arrivals then still differ by their slews, so
# the balance compares the late arrivals at both clock pins.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 -clock $kind
  set_timing_derate -late 1.0 -clock $kind
}

puts $report [join {rank slack launch capture skew crpr no_derates balance split startpoint endpoint launch_leaf \
  capture_leaf hold_buffers} "\t"]
set rank 0
set skews {}
set plain_skews {}
set balances {}
set against 0
set with_hold 0
foreach row $rows {
  lassign $row start finish launch_pin capture_pin slack launch capture crpr holds
  incr rank
  if {$launch_pin eq ""} {
    lassign {- - - -} launch skew plain_skew balance
  } else {
    set skew [expr {$launch - $capture}]
    set plain_launch [get_property $launch_pin arrival_max_rise]
    set retimed [find_timing_paths -path_delay max -from $launch_pin -to $finish -corner slow]
    set plain_skew [expr {$plain_launch - [ps [$retimed target_clk_delay]]}]
    set balance [expr {$plain_launch - [get_property $capture_pin arrival_max_rise]}]
    lappend skews $skew
    lappend plain_skews $plain_skew
    lappend balances $balance
    if {$skew > 0} {
      incr against
    }
    set launch [format %.1f $launch]
    foreach name {skew plain_skew balance} {
      set $name [format %+.1f [set $name]]
    }
  }
  if {[llength $holds]} {
    incr with_hold
  }
  puts $report [join [list $rank [format %.1f $slack] $launch [format %.1f $capture] $skew [format %.1f $crpr] \
    $plain_skew $balance [clock_split $launch_pin $capture_pin] [get_full_name $start] [get_full_name $finish] \
    [leaf_net $launch_pin] [leaf_net $capture_pin] [expr {[llength $holds] ? [join $holds ", "] : "-"}]] "\t"]
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [format "min %+.1f, median %+.1f, mean %+.1f, max %+.1f" [lindex $sorted 0] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $sorted end]]
}
if {[llength $skews]} {
  puts $report [format "# skew at the %d register starts: %s ps, %d against the path" \
    [llength $skews] [spread $skews] $against]
  puts $report [format "# the same without the derates on the clock: %s ps" [spread $plain_skews]]
  puts $report [format "# balance, late arrival at the launch less late arrival at the capture, without the derates: %s ps" \
    [spread $balances]]
} else {
  puts $report "# no register starts"
}
puts $report [format "# hold buffers on %d of %d paths" $with_hold [llength $rows]]
close $report
puts "report_path_skew: wrote $::env(PATH_SKEW_REPORT)"

# Insertion delay and skew of the built clock trees at the slow corner

# Skew of the core clock over its registers: twice the tree builder's
# -max_skew in flow/config.mk, which leaves room for the routed wires
set skew_max_ps 80
# Insertion delay to any register or SRAM: the 5% derate of the SDC makes
# every 100 ps of tree cost up to 10 ps of the cycle
set insertion_max_ps 400
# A clock port that drives more pins than this has no tree behind it
set tree_fanout_max 32
set clocks {clk clk_reg}
set skew_clocks {clk}

set report [open $::env(CLOCK_TREE_REPORT) w]
proc say {text} {
  puts $::report $text
  flush $::report
  puts $text
}
proc stop {text} {
  say "report_clocks: $text"
  say "report_clocks: FAIL"
  close $::report
  exit 1
}

foreach variable {CLOCK_TREE_DB CLOCK_TREE_SDC SLOW_LIB_FILES PLATFORM_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
foreach path [concat $::env(CLOCK_TREE_DB) $::env(CLOCK_TREE_SDC) $::env(SLOW_LIB_FILES)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Design, slow corner and parasitics
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_DB)
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_TREE_SPEF)]} {
    stop "cannot read $::env(CLOCK_TREE_SPEF)"
  }
  read_spef $::env(CLOCK_TREE_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_TREE_SPEF)])"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
say "database: [file tail $::env(CLOCK_TREE_DB)], parasitics $parasitics, late arrivals at the slow corner"

# Clock pins of the SRAMs and other macros
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set group [expr {[string match fake* [$master getName]] ? "SRAMs" : "other macros"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict lappend macro_pins $group [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# The timer does not mark these cells as macros, so the registers are told
# from them by the database's block masters.
set macro_pin_names {}
dict for {group pins} $macro_pins {
  foreach pin $pins {
    dict set macro_pin_names [get_full_name $pin] 1
  }
}

# Late arrival of a clock's rising edge at a pin, in ps, or nothing
proc arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
      %f:%f early late] != 2} {
    return {}
  }
  return $late
}

proc summary {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $high $mean]
}

set failed 0
foreach clock_name $clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    stop "the SDC defines no clock $clock_name"
  }
  set port [lindex [get_ports -quiet $clock_name] 0]
  set net [get_nets -quiet -of_objects $port]
  set fanout [llength [get_pins -quiet -of_objects $net]]
  if {$fanout > $tree_fanout_max} {
    stop "$clock_name has no clock tree: its port drives $fanout pins directly"
  }

  set registers {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $macro_pin_names [get_full_name $pin]]} continue
    set late [arrival $clock_name $pin]
    if {$late eq ""} {
      stop "no arrival of $clock_name at [get_full_name $pin]"
    }
    lappend registers $late
  }
  if {![llength $registers]} {
    stop "$clock_name reaches no register"
  }
  lassign [summary $registers] count low high mean
  set skew [expr {$high - $low}]
  set insertion_ok [expr {$high <= $insertion_max_ps}]
  say [format "%s registers: %d pins, insertion min %.1f max %.1f mean %.1f ps (at most %d) %s" \
    $clock_name $count $low $high $mean $insertion_max_ps [expr {$insertion_ok ? "PASS" : "FAIL"}]]
  if {$clock_name in $skew_clocks} {
    set skew_ok [expr {$skew <= $skew_max_ps}]
    say [format "%s skew over registers: %.1f ps (at most %d) %s" $clock_name $skew $skew_max_ps \
      [expr {$skew_ok ? "PASS" : "FAIL"}]]
  } else {
    set skew_ok 1
    say [format "%s skew over registers: %.1f ps (no bar)" $clock_name $skew]
  }
  if {!$insertion_ok || !$skew_ok} {
    incr failed
  }

  dict for {group pins} $macro_pins {
    set arrivals {}
    foreach pin $pins {
      set late [arrival $clock_name $pin]
      if {$late ne ""} {
        lappend arrivals $late
      }
    }
    if {![llength $arrivals]} continue
    lassign [summary $arrivals] count low high mean
    set insertion_ok [expr {$high <= $insertion_max_ps}]
    say [format "%s %s: %d pins, insertion min %.1f max %.1f mean %.1f ps (at most %d) %s" \
      $clock_name $group $count $low $high $mean $insertion_max_ps \
      [expr {$insertion_ok ? "PASS" : "FAIL"}]]
    if {!$insertion_ok} {
      incr failed
    }
  }
}

say "report_clocks: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
exit [expr {$failed ? 1 : 0}]

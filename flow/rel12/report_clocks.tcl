# Insertion delay and macro clock offset of release 1.2 at one corner

set name "report_clocks_rel12 $::env(CLOCK_TREE_CORNER)"
set report [open $::env(CLOCK_TREE_REPORT) w]
proc say {text} {
  puts $::report $text
  flush $::report
  puts $text
}
# A session that cannot measure ends without a PASS or FAIL verdict, so the
# make target tells it apart from a missed bar.
proc stop {text} {
  say "$::name: not measured: $text"
  close $::report
  exit 2
}

# Inputs
foreach variable {CLOCK_TREE_DB CLOCK_TREE_SDC CLOCK_TREE_SPEF FLOW_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set corner $::env(CLOCK_TREE_CORNER)
set targets_file $::env(FLOW_DIR)/rel12/clock_targets.tcl
if {[info exists ::env(CLOCK_TREE_TARGETS)]} {
  set targets_file $::env(CLOCK_TREE_TARGETS)
}
set insertion_release 1.1
foreach path [list $::env(CLOCK_TREE_DB) $::env(CLOCK_TREE_SDC) $::env(CLOCK_TREE_SPEF) $targets_file] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
source $targets_file
if {![dict exists $insertion_reference $corner] || ![dict exists $offset_targets $corner]} {
  stop "no targets for corner $corner in $targets_file"
}
source $::env(FLOW_DIR)/handoff_load.tcl
if {[catch {handoff_libraries $corner} libraries]} {
  stop $libraries
}

# Design, corner and parasitics
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_DB)
# The project's SDC, since the flow's names the slow corner's library for the
# driving cells. Port budgets count from the built tree.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_TREE_SDC)} message]} {
  stop "reading [file tail $::env(CLOCK_TREE_SDC)]: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(CLOCK_TREE_SPEF)} message]} {
  stop "reading [file tail $::env(CLOCK_TREE_SPEF)]: $message"
}
say "$name: [file tail $::env(CLOCK_TREE_DB)], [file tail $::env(CLOCK_TREE_SDC)],\
  [file tail $::env(CLOCK_TREE_SPEF)]; rising-edge arrivals midway between early and late"

# Arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Macro masters, found by their abstracts because STA's is_macro is false for
# the kit's SRAM views
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Mean over a clock's rising-edge registers. Macros are left out, and so are
# clock gates and dividers, which pass the clock on rather than end the tree.
proc register_mean {clock_name} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    stop "the SDC defines no clock $clock_name"
  }
  set values {}
  set macros 0
  set gates 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::macro_masters} {
      incr macros
      continue
    }
    set passes 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set passes 1
      }
    }
    if {$passes} {
      incr gates
      continue
    }
    set value [arrival $clock_name $pin]
    if {$value eq ""} {
      stop "no rising arrival of $clock_name at [get_full_name $pin]"
    }
    lappend values $value
  }
  if {![llength $values]} {
    stop "$clock_name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [format "%d pins (%d macro and %d gate pins left out)" [llength $values] $macros $gates] $mean]
}

set failed 0
proc verdict {ok} {
  if {!$ok} {
    incr ::failed
  }
  return [expr {$ok ? "PASS" : "FAIL"}]
}

# Insertion delay
lassign [register_mean clk] clk_registers mean
set reference [dict get $insertion_reference $corner]
set difference [expr {$mean - $reference}]
say [format "clk registers: %s, mean insertion %.1f ps, release %s %.1f ps, difference %+.1f ps (within %g) %s" \
  $clk_registers $mean $insertion_release $reference $difference $insertion_tolerance [verdict [expr {abs($difference) <= $insertion_tolerance}]]]
lassign [register_mean clk_reg] clk_reg_registers clk_reg_mean
say [format "clk_reg registers: %s, mean insertion %.1f ps (no bar)" $clk_reg_registers $clk_reg_mean]

# Macro clock offset
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram* $master] && ![string match fakeregfile* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {![llength $pins]} {
  stop "no SRAM or register file clock pins"
}
foreach key {target tolerance band} {
  if {![dict exists $offset_targets $corner $key]} {
    stop "no offset $key for corner $corner in $targets_file"
  }
  set $key [dict get $offset_targets $corner $key]
}
set offsets {}
set outside {}
foreach pin [lsort -dictionary $pins] {
  set value [arrival clk [get_pins $pin]]
  if {$value eq ""} {
    stop "no rising arrival of clk at $pin"
  }
  set offset [expr {$value - $mean}]
  lappend offsets $offset
  set inside [expr {abs($offset - $target) <= $band}]
  if {!$inside} {
    lappend outside $pin
  }
  say [format "  %-46s arrival %.1f ps, offset %+.1f ps%s" $pin $value $offset [expr {$inside ? "" : " (outside the band)"}]]
}
set offset_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
set note [expr {$offset_placeholders ? " (placeholder targets)" : ""}]
say [format "clk macro clock offset: %d pins, mean %+.1f ps, min %+.1f max %+.1f ps (target %+.1f, within %g)%s %s" \
  [llength $offsets] $offset_mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  $target $tolerance $note [verdict [expr {abs($offset_mean - $target) <= $tolerance}]]]
say [format "clk macro clock pins in the band %+.1f to %+.1f ps: %d of %d%s %s" \
  [expr {$target - $band}] [expr {$target + $band}] [expr {[llength $offsets] - [llength $outside]}] \
  [llength $offsets] $note [verdict [expr {![llength $outside]}]]]

say "$name: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
exit [expr {$failed ? 1 : 0}]

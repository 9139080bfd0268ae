# Post-route ECO: every mode timed on extracted wires, repaired and routed
# again incrementally where a target is missed
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set started [clock seconds]

# Reference pins of the port budgets, one line for each clock of the mode
proc report_reference_pins {mode} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[dict exists $words -reference_pin]} {
      puts "eco: reference pin for $name (mode $mode): [get_full_name [dict get $words -reference_pin]]"
    }
  }
}

# Modes
# The first mode takes over the scenes of the flow's corners, and every
# further mode gets one scene per corner. The port budgets need the built
# tree's latencies.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $::env(ECO_MODES) {
  set first_mode [expr {[dict size $scenes] == 0}]
  set_mode $mode
  foreach corner $::env(CORNERS) {
    set scene [expr {$first_mode ? $corner : "${mode}_$corner"}]
    if {!$first_mode} {
      define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    dict set scenes $scene [list $mode $corner]
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[env_var_equals ECO_REFERENCE_AFTER_EXTRACTION 1]} {
    report_reference_pins $mode
  }
}

# Cut resistance
# The technology LEF gives the cuts none. They get sign-off's values for
# this session and are set back before the database is written.
set tech [ord::get_db_tech]
set lef_resistance {}
foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
  set cut [$tech findLayer $layer]
  dict set lef_resistance $layer [$cut getResistance]
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_all_scenes {scenes} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  if {[env_var_equals ECO_EXTRACTION openroad]} {
    # Extraction by OpenROAD
    # On the same wires this session's extraction reads trunk clock nets up
    # to 10% lighter and leaf nets up to 21% heavier than OpenROAD's, which
    # sign-off runs, and moves hold by 3 ps. With ECO_EXTRACTION=openroad the
    # database is written as DEF and extracted by OpenROAD in a process of
    # its own, on one thread as sign-off runs it.
    set log $::env(LOG_DIR)/5_4_eco_extract.log
    write_def $::env(RESULTS_DIR)/5_4_eco.def
    file delete $spef
    if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/eco_extract.tcl >& $log}]
        || ![file exists $spef]} {
      error "ECO: OpenROAD wrote no parasitics, see $log"
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach scene [dict keys $scenes] {
    read_spef -corner $scene $spef
  }

  # Port budgets on extracted wires
  # at_mean_arrival picks the budgets' reference pin when an SDC is read, and
  # the modes were read before any extraction, on wires without parasitics.
  # Sign-off picks on extracted wires, so with ECO_REFERENCE_AFTER_EXTRACTION=1
  # every mode's SDC is read again after each extraction.
  if {[env_var_equals ECO_REFERENCE_AFTER_EXTRACTION 1]} {
    foreach {mode sdc} $::env(ECO_MODES) {
      set_mode $mode
      read_sdc $sdc
      set_propagated_clock [all_clocks]
      report_reference_pins $mode
    }
  }
}

proc timing_rows {scenes} {
  set rows {}
  dict for {scene label} $scenes {
    lappend rows [list {*}$label \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  return $rows
}

proc missed_targets {rows} {
  set missed {}
  foreach row $rows {
    lassign $row mode corner setup - hold - slew capacitance
    if {$setup < $::env(ECO_SETUP_SLACK_MARGIN)} { lappend missed "setup $mode $corner" }
    if {$hold < $::env(ECO_HOLD_SLACK_MARGIN)} { lappend missed "hold $mode $corner" }
  }
  if {$slew > 0} { lappend missed "slew" }
  if {$capacitance > 0} { lappend missed "capacitance" }
  return $missed
}

# Master, location and signal nets of each instance
proc connections {block} {
  set found {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $found
}

extract_all_scenes $scenes
# A variant's step on the extracted layout ahead of the repair, which may
# change masters. It counts its changes, and gives the instances whose new
# master has another outline with their old master, which the first round
# then places and routes again as it does its own resized cells.
set ::eco_pre_repair_changes 0
set ::eco_pre_repair_resized {}
if {[info exists ::env(ECO_PRE_REPAIR_TCL)]} {
  source $::env(ECO_PRE_REPAIR_TCL)
}
set rows_before [timing_rows $scenes]
set rows_after $rows_before
set missed [missed_targets $rows_before]
set missed_before $missed

set block [ord::get_db_block]
set rounds 0
set edited 0
set added 0
set removed 0
set resized 0
set changed 0
set router_violations 0
set antenna_violations 0
source $::env(FASTROUTE_TCL)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

while {([llength $missed] > 0 || ($rounds == 0 && [dict size $::eco_pre_repair_resized] > 0))
       && $rounds < $::env(ECO_MAX_ROUNDS)} {
  incr rounds
  puts "ECO round $rounds: [join [concat $missed [expr {$rounds == 1 && [dict size $::eco_pre_repair_resized] ? \
    {{cells resized ahead of the repair}} : {}}]] {, }]"
  remove_fillers
  set before [connections $block]
  if {$rounds == 1} {
    dict for {name master} $::eco_pre_repair_resized {
      dict set before $name [lreplace [dict get $before $name] 0 0 $master]
    }
  }
  global_route -start_incremental

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
    {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}] -verbose

  # Legalization
  # Instances that the repair left as they were are locked, so that only
  # new, resized and reconnected ones find new sites.
  set repaired [connections $block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of changed nets
  set after [connections $block]
  set touched {}
  dict for {name connection} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] eq $connection} {
      continue
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $connection 0]} {
      incr resized
    } else {
      incr changed
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 2] { dict set touched $net 1 }
    }
    foreach {pin net} [lindex $connection 2] { dict set touched $net 1 }
  }
  dict for {name connection} $before {
    if {[dict exists $after $name]} continue
    incr removed
    foreach {pin net} [lindex $connection 2] { dict set touched $net 1 }
  }
  if {[dict size $touched] == 0 && [design_is_routed]} {
    puts "ECO round $rounds: the repair changed nothing"
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    break
  }

  # A repair that takes back every change it tried can still leave the nets
  # it tried without their detailed wires, so those are routed again.
  if {[dict size $touched] == 0} {
    puts "ECO round $rounds: the repair changed no cell and left nets without wires"
  }
  set unwired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  puts "ECO round $rounds: wires of $unwired nets removed"
  set edited 1

  # Incremental route
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    error "ECO: the router wrote no violation report"
  }
  set stream [open $drc_report]
  set router_violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  if {$router_violations > 0} {
    error "ECO: $router_violations router violations, see $drc_report"
  }
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]
  if {$antenna_violations > 0} {
    error "ECO: $antenna_violations antenna violations"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_all_scenes $scenes
  set rows_after [timing_rows $scenes]
  set missed [missed_targets $rows_after]
}

dict for {layer ohms} $lef_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
# Outputs
# A copied file keeps its source's time, which make would take for stale.
if {!$edited && $::eco_pre_repair_changes == 0} {
  puts "ECO: nothing changed, the routed database goes on as it was"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file mtime $::env(RESULTS_DIR)/5_4_eco.odb [clock seconds]
} else {
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
file mtime $::env(RESULTS_DIR)/5_4_eco.sdc [clock seconds]

# Report
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set stream [open $report_file w]
puts $stream "Worst and total slack (ps) before and after the ECO"
puts $stream [format "%-6s %-5s %10s %10s %10s %10s %10s %10s %10s %10s" \
  mode corner setup setup tns tns hold hold tns tns]
puts $stream [format "%-6s %-5s %10s %10s %10s %10s %10s %10s %10s %10s" \
  "" "" before after before after before after before after]
foreach before_row $rows_before after_row $rows_after {
  lassign $before_row mode corner setup setup_tns hold hold_tns
  lassign $after_row - - new_setup new_setup_tns new_hold new_hold_tns
  puts $stream [format "%-6s %-5s %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f %10.2f" \
    $mode $corner $setup $new_setup $setup_tns $new_setup_tns $hold $new_hold $hold_tns $new_hold_tns]
}
puts $stream ""
puts $stream "targets: setup $::env(ECO_SETUP_SLACK_MARGIN) ps, hold $::env(ECO_HOLD_SLACK_MARGIN) ps,\
  slew margin $::env(ECO_SLEW_MARGIN)%, capacitance margin $::env(ECO_CAP_MARGIN)%"
puts $stream "slew violations: [lindex $rows_before 0 6] before, [lindex $rows_after 0 6] after"
puts $stream "capacitance violations: [lindex $rows_before 0 7] before, [lindex $rows_after 0 7] after"
if {[info exists ::env(ECO_PRE_REPAIR_TCL)]} {
  puts $stream "masters changed ahead of the repair: $::eco_pre_repair_changes ([file tail $::env(ECO_PRE_REPAIR_TCL)])"
}
if {$rounds == 0} {
  puts $stream [expr {$::eco_pre_repair_changes ? "missed before: none" : "missed before: none, database unchanged"}]
} elseif {!$edited} {
  puts $stream "missed before: [join $missed_before {, }]"
  puts $stream [expr {$::eco_pre_repair_changes ? "the repair changed nothing" : "the repair changed nothing, database unchanged"}]
} else {
  puts $stream "missed before: [join $missed_before {, }]"
  puts $stream "missed after: [expr {[llength $missed] ? [join $missed {, }] : {none}}]"
  puts $stream "rounds: $rounds"
  puts $stream "cells added: $added"
  puts $stream "cells removed: $removed"
  puts $stream "cells resized: $resized"
  puts $stream "cells moved or reconnected: $changed"
  puts $stream "router violations: $router_violations"
  puts $stream "antenna violations: $antenna_violations"
}
puts $stream "run time: [expr {[clock seconds] - $started}] s"
close $stream
puts [exec cat $report_file]

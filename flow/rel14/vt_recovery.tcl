# Threshold-voltage recovery after global route (release 1.4)
proc vt_recovery_step {master} {
  if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} next]} {
    return $next
  }
  return ""
}

proc vt_barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc vt_barred_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[vt_barred $master]} {
      dict set masters [$inst getName] $master
    }
  }
  return $masters
}

proc vt_output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recovery_pass {floor guard} {
  set stepped {}
  set barred 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    set next [vt_recovery_step [[$inst getMaster] getName]]
    if {$next eq ""} continue
    if {[vt_barred [[$inst getMaster] getName]]} {
      incr barred
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 0} continue
    set clocked 0
    set worst 1e9
    foreach pin $outputs {
      if {[get_property $pin is_clock]} {
        set clocked 1
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$clocked || $worst <= $floor} continue
    set library_cell [get_lib_cells -quiet */$next]
    if {[llength $library_cell] == 0} continue
    lappend stepped $cell [[$inst getMaster] getName]
    replace_cell $cell [lindex $library_cell 0]
  }
  set undone 0
  foreach {cell master} $stepped {
    if {[vt_output_slack $cell] < $guard} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr undone
    }
  }
  puts [format "vt_recovery: floor %g ps, %d cells stepped, %d back under the %g ps guard, %d barred sizes skipped, worst setup slack %.1f ps" \
    $floor [expr {[llength $stepped] / 2}] $undone $guard $barred [worst_slack -max]]
}

estimate_parasitics -global_routing
set barred_before [vt_barred_masters]
foreach floor $::env(VT_RECOVERY_FLOORS_PS) {
  vt_recovery_pass $floor $::env(VT_RECOVERY_GUARD_PS)
}

# Barred sizes before and after
set barred_after [vt_barred_masters]
set barred_changed 0
dict for {name master} $barred_before {
  if {![dict exists $barred_after $name] || [dict get $barred_after $name] ne $master} {
    incr barred_changed
  }
}
set barred_slow 0
dict for {name master} $barred_before {
  if {[vt_recovery_step $master] ne ""} {
    incr barred_slow
  }
}
puts [format "vt_recovery: barred sizes: %d cells of DONT_USE_CELLS, %d of them SLVT or LVT, %d with another master after the recovery" \
  [dict size $barred_before] $barred_slow $barred_changed]

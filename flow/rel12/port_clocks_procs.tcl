# Procedures of the port-clock steps: port registers' clock leaves brought near the mean arrival

proc ::port_clocks_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::port_clocks_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Registers (non-macro instances with a clock pin) on port paths
proc ::port_clocks_registers {block skip} {
  set found {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp $skip $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward $net
    }
  }
  set seen {}
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[port_clocks_sequential $inst]} {
        if {![[$inst getMaster] isBlock]} { dict set found [$inst getName] $inst }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [port_clocks_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[port_clocks_sequential $inst]} {
      if {![[$inst getMaster] isBlock]} { dict set found [$inst getName] $inst }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend backward [$input getNet]
      }
    }
  }
  return $found
}

proc ::port_clocks_number {value what} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "port_clocks: no clock arrival at $what"
  }
  return $value
}

# Mean late and early arrival at the registers of clk, macros left out
proc ::port_clocks_means {} {
  set late 0.0
  set early 0.0
  set count 0
  set block [ord::get_db_block]
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    # The timer does not see the SRAMs and register files as macros.
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $max eq "INF" || $min eq "" || $min eq "INF"} continue
    set late [expr {$late + $max}]
    set early [expr {$early + $min}]
    incr count
  }
  if {$count == 0} {
    error "port_clocks: no register arrivals of clk"
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Deviation of each leaf's port registers from the means: leaf net name ->
# {late_low late_high early_low early_high}, and the cost
proc ::port_clocks_measure {leaves band} {
  lassign [port_clocks_means] mean_late mean_early
  set result {}
  set worst 0.0
  set sum 0.0
  dict for {leaf pins} $leaves {
    set lo_l 1e9; set hi_l -1e9; set lo_e 1e9; set hi_e -1e9
    foreach pin $pins {
      set late [expr {[port_clocks_number [get_property $pin arrival_max_rise] [get_full_name $pin]] - $mean_late}]
      set early [expr {[port_clocks_number [get_property $pin arrival_min_rise] [get_full_name $pin]] - $mean_early}]
      set lo_l [expr {min($lo_l, $late)}]; set hi_l [expr {max($hi_l, $late)}]
      set lo_e [expr {min($lo_e, $early)}]; set hi_e [expr {max($hi_e, $early)}]
      foreach deviation [list $late $early] {
        set excess [expr {abs($deviation) - $band}]
        if {$excess > 0} {
          set sum [expr {$sum + $excess}]
          set worst [expr {max($worst, $excess)}]
        }
      }
    }
    dict set result $leaf [list $lo_l $hi_l $lo_e $hi_e]
  }
  return [list $result [expr {100.0 * $worst + $sum}] $mean_late $mean_early]
}

# Worst slew at a leaf net's clock pins, slow corner
proc ::port_clocks_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin slew_max_rise]
    if {$value ne "" && $value ne "INF"} {
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# Whether a tree buffer's subtree clocks a macro or holds a dont_touch cell
proc ::port_clocks_reaches_macro {inst depth} {
  if {$depth > 24} { return 1 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [$load isDoNotTouch]} { return 1 }
    if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
      if {[port_clocks_reaches_macro $load [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# Buffer sizes, smallest first, of the sizes the tree builder uses, and the
# threshold voltages, slowest first
set ::port_clocks_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set ::port_clocks_flavours {R L SL}

# The masters one step faster (direction 1) or slower (-1) than an
# instance's: one size, and one threshold voltage, each with the other kept
proc ::port_clocks_steps {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
    return {}
  }
  set steps {}
  set index [expr {[lsearch -exact $::port_clocks_sizes $size] + $direction}]
  if {$index >= 0 && $index < [llength $::port_clocks_sizes]} {
    lappend steps "[lindex $::port_clocks_sizes $index]_ASAP7_75t_$flavour"
  }
  set index [expr {[lsearch -exact $::port_clocks_flavours $flavour] + $direction}]
  if {$index >= 0 && $index < [llength $::port_clocks_flavours]} {
    lappend steps "${size}_ASAP7_75t_[lindex $::port_clocks_flavours $index]"
  }
  set masters {}
  foreach step $steps {
    set master [[ord::get_db] findMaster $step]
    if {$master eq "NULL"} {
      error "port_clocks: no master $step"
    }
    lappend masters $master
  }
  return $masters
}

# Leaves by their worst excess over the band
proc ::port_clocks_order {deviations band} {
  set ranked {}
  dict for {leaf range} $deviations {
    lassign $range lo_l hi_l lo_e hi_e
    set excess [expr {max(abs($lo_l), abs($hi_l), abs($lo_e), abs($hi_e)) - $band}]
    if {$excess > 0} {
      lappend ranked [list $leaf $excess]
    }
  }
  return [lsort -real -decreasing -index 1 $ranked]
}

# Leaves of the port registers of clk brought within band ps of the mean
# arrival at the slow corner (late) and the fast corner (early), from the leaf
# up to levels buffers: steps names a procedure that gives an instance's
# masters one step faster or slower, and update is run after each change.
proc ::port_clocks_balance {band levels max_slew rounds steps update} {
  set registers [port_clocks_registers [ord::get_db_block] {^(clk|clk_reg|rst_n|rst_reg_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}]
  set leaves {}
  set leaf_nets {}
  dict for {name inst} $registers {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins "$name/CLK"]
    if {[lmap object [get_property $pin clocks] {get_name $object}] ne "clk"} continue
    set net [$clock getNet]
    dict lappend leaves [$net getName] $pin
    dict set leaf_nets [$net getName] $net
  }
  puts [format "port_clocks: %d port registers of clk on %d leaves" [dict size $registers] [dict size $leaves]]

  eval $update
  lassign [port_clocks_measure $leaves $band] deviations cost mean_late mean_early
  set start_cost $cost
  puts [format "port_clocks: registers of clk at %.1f ps late (slow corner) and %.1f ps early (fast corner), mean; cost %.1f" \
    $mean_late $mean_early $cost]

  set left {}
  set changes 0
  for {set round 0} {$round < $rounds} {incr round} {
    set target ""
    foreach entry [port_clocks_order $deviations $band] {
      if {![dict exists $left [lindex $entry 0]]} {
        set target [lindex $entry 0]
        break
      }
    }
    if {$target eq ""} break
    lassign [dict get $deviations $target] lo_l hi_l lo_e hi_e
    # Late when the furthest deviation is a late one
    set far [expr {max(abs($lo_l), abs($hi_l), abs($lo_e), abs($hi_e))}]
    set direction [expr {($far == abs($hi_l) && $hi_l > 0) || ($far == abs($hi_e) && $hi_e > 0) ? 1 : -1}]
    # Buffers from the leaf up
    set candidates {}
    set net [dict get $leaf_nets $target]
    for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
      set driver [port_clocks_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {![$inst isDoNotTouch] && ![port_clocks_reaches_macro $inst 0]} {
        lappend candidates $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    set best ""
    set best_cost $cost
    foreach {inst new} [concat {*}[lmap inst $candidates {
        concat {*}[lmap master [$steps $inst $direction] {list $inst $master}]}]] {
      set old [$inst getMaster]
      $inst swapMaster $new
      eval $update
      lassign [port_clocks_measure $leaves $band] trial_deviations trial_cost
      set slew [port_clocks_slew [dict get $leaf_nets $target]]
      puts [format "port_clocks:   try %s %s to %s: cost %.1f, leaf slew %.1f ps" [$inst getName] \
        [$old getName] [$new getName] $trial_cost $slew]
      if {$trial_cost < $best_cost - 0.1 && $slew <= $max_slew} {
        set best [list $inst $new $old]
        set best_cost $trial_cost
      }
      $inst swapMaster $old
    }
    if {$best eq ""} {
      puts [format "port_clocks: %s left (late %.1f to %.1f, early %.1f to %.1f ps), %d buffers tried" \
        $target $lo_l $hi_l $lo_e $hi_e [llength $candidates]]
      dict set left $target 1
      eval $update
      continue
    }
    lassign $best inst new old
    $inst swapMaster $new
    eval $update
    lassign [port_clocks_measure $leaves $band] deviations cost mean_late mean_early
    incr changes
    puts [format "port_clocks: %s for %s: %s to %s, cost %.1f" $target [$inst getName] \
      [$old getName] [$new getName] $cost]
  }

  set outside 0
  set worst_late 0.0
  set worst_early 0.0
  dict for {leaf range} $deviations {
    lassign $range lo_l hi_l lo_e hi_e
    set worst_late [expr {max($worst_late, abs($lo_l), abs($hi_l))}]
    set worst_early [expr {max($worst_early, abs($lo_e), abs($hi_e))}]
    if {max(abs($lo_l), abs($hi_l), abs($lo_e), abs($hi_e)) > $band} { incr outside }
  }
  puts [format "port_clocks: %d buffers resized; cost %.1f to %.1f; port registers within %.1f ps of the mean late and %.1f ps early; %d leaves still outside %.1f ps" \
    $changes $start_cost $cost $worst_late $worst_early $outside $band]
  return [list $changes $start_cost $cost $worst_late $worst_early $outside]
}

# Scan chains ordered on the built clock tree (release 1.2)

set block [ord::get_db_block]
set um_per_ps $::env(SCAN_ORDER_UM_PER_PS)
set units_per_um [expr {double([$block getDbUnitsPerMicron])}]

proc ::scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The SI pins, and the scan_out port buffer's input, reached from a net
# through buffers
proc ::scan_order_next {net out_buffer} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $cell] && $pin eq "SI") || $inst eq $out_buffer} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc ::scan_order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ::scan_order_arrival {inst} {
  set value [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
  if {$value eq "" || $value eq "INF"} {
    error "scan_order: no clock arrival at [$inst getName]/CLK"
  }
  return $value
}

# Mean late and early arrival at the registers of a clock, macros left out
proc ::scan_order_means {clock} {
  set late 0.0
  set early 0.0
  set count 0
  set block [ord::get_db_block]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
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
    error "scan_order: no register arrivals of $clock"
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# How far a flop's clock lies from the means, the larger of late and early
proc ::scan_order_deviation {inst means} {
  lassign $means mean_late mean_early
  set pin [get_pins "[$inst getName]/CLK"]
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late eq "INF"} {
    error "scan_order: no clock arrival at [$inst getName]/CLK"
  }
  set early [scan_order_arrival $inst]
  return [expr {max(abs($late - $mean_late), abs($early - $mean_early))}]
}

# The single-flop unit to end a chain on: within the band of the means, the
# nearest to a point; with none in the band, the one nearest the means.
proc ::scan_order_end {units means band point exclude} {
  lassign $point px py
  set best ""
  set best_key ""
  foreach unit $units {
    if {[llength $unit] != 1 || $unit eq $exclude} continue
    set inst [lindex $unit 0]
    set deviation [scan_order_deviation $inst $means]
    lassign [scan_order_centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    set key [expr {$deviation <= $band ? [list 0 $distance] : [list 1 $deviation]}]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $unit
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "scan_order: no single flop to end a chain on"
  }
  return $best
}

# Port buffers: the cell behind scan_in[k] and the one ahead of scan_out[k]
proc ::scan_order_port_buffer {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_order: no net on $name"
  }
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[regexp {^BUF} $cell] && ([$iterm isInputSignal] == [string match scan_in* $name])} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "scan_order: $name has [llength $found] port buffers"
  }
  return [lindex $found 0]
}

# Chains as stitched: scan_in[k] through its port buffer to the first SI,
# then each QN to the next SI, to scan_out[k]'s port buffer.
proc ::scan_order_chain {block index} {
  set in_buffer [scan_order_port_buffer $block "scan_in\[$index\]"]
  set out_buffer [scan_order_port_buffer $block "scan_out\[$index\]"]
  set head [[$in_buffer findITerm Y] getNet]
  set net $head
  set order {}
  while {1} {
    set next [scan_order_next $net $out_buffer]
    if {[llength $next] != 1} {
      error "scan_order: chain $index branches or stops after [llength $order] flops"
    }
    set next [lindex $next 0]
    if {[string match {*dbBTerm*} $next]} {
      error "scan_order: chain $index reaches a port without its buffer"
    }
    set inst [$next getInst]
    if {$inst eq $out_buffer} {
      break
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "scan_order: chain $index reaches [$inst getName]"
    }
    lappend order $inst
    if {[llength $order] > 100000} {
      error "scan_order: chain $index loops"
    }
    set net [[$inst findITerm QN] getNet]
  }
  return [list $head $order $in_buffer $out_buffer]
}

# Units: a synchronizer's first stage with the flop that follows it in the
# stitched chain (scan_stitch.tcl put its second stage there), else one flop.
proc ::scan_order_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n rst_reg_n}} { return 1 }
    }
    set driver [scan_order_driver $net]
    if {$driver eq ""} { return 0 }
    set owner [$driver getInst]
    set cell [[$owner getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$owner findITerm A] getNet]
      continue
    }
    if {![string match SDFH* $cell]} { return 0 }
    return [expr {[get_property [get_pins "[$owner getName]/CLK"] clocks] ne
                  [get_property [get_pins "[$inst getName]/CLK"] clocks]}]
  }
  return 0
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}

set end_band $::env(SCAN_ORDER_END_BAND_PS)
set chain_means {}
set end_worst 0.0
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report "chain domain flops first last"
set total_before 0.0
set total_after 0.0
set removed 0
set added_port_buffers 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [scan_order_chain $block $index] head order scan_in_buffer out_buffer
  set units {}
  for {set k 0} {$k < [llength $order]} {incr k} {
    set inst [lindex $order $k]
    if {[scan_order_first_stage $inst]} {
      if {$k + 1 >= [llength $order]} {
        error "scan_order: chain $index ends on the first stage [$inst getName]"
      }
      lappend units [list $inst [lindex $order [incr k]]]
    } else {
      lappend units [list $inst]
    }
  }

  # First and last flop, near the mean arrival of the chain's clock
  set domain [expr {$index < 16 ? "clk" : "clk_reg"}]
  if {![dict exists $chain_means $domain]} {
    dict set chain_means $domain [scan_order_means $domain]
  }
  set means [dict get $chain_means $domain]
  set first_unit [scan_order_end $units $means $end_band [scan_order_centre $scan_in_buffer] ""]
  set last_unit [scan_order_end $units $means $end_band [scan_order_centre $out_buffer] $first_unit]
  set first_deviation [scan_order_deviation [lindex $first_unit 0] $means]
  set last_deviation [scan_order_deviation [lindex $last_unit 0] $means]
  set end_worst [expr {max($end_worst, $first_deviation, $last_deviation)}]
  set units [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $units $first_unit] $last_unit]

  # Leaves: the clock net of each unit's first flop
  set leaves {}
  foreach unit $units {
    set first [lindex $unit 0]
    set leaf [[[$first findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $unit
  }
  set leaf_arrival {}
  set leaf_centre {}
  dict for {leaf members} $leaves {
    set sum 0.0; set sx 0.0; set sy 0.0
    foreach unit $members {
      set sum [expr {$sum + [scan_order_arrival [lindex $unit 0]]}]
      lassign [scan_order_centre [lindex $unit 0]] x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set n [llength $members]
    dict set leaf_arrival $leaf [expr {$sum / $n}]
    dict set leaf_centre $leaf [list [expr {$sx / $n}] [expr {$sy / $n}]]
  }

  # Walk: from the first flop, the next leaf by distance and lateness
  lassign [scan_order_centre [lindex $first_unit 0]] px py
  set current_arrival [scan_order_arrival [lindex $first_unit 0]]
  set remaining [dict keys $leaves]
  set new_order [list {*}$first_unit]
  while {[llength $remaining]} {
    set best ""
    set best_cost 0
    foreach leaf $remaining {
      lassign [dict get $leaf_centre $leaf] x y
      set cost [expr {(abs($x - $px) + abs($y - $py)) / $units_per_um}]
      if {$current_arrival ne ""} {
        set later [expr {[dict get $leaf_arrival $leaf] - $current_arrival}]
        if {$later > 0} {
          set cost [expr {$cost + $um_per_ps * $later}]
        }
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set current_arrival [dict get $leaf_arrival $best]
    # Inside the leaf: nearest unit next
    set members [dict get $leaves $best]
    while {[llength $members]} {
      set pick 0
      set pick_distance -1
      for {set k 0} {$k < [llength $members]} {incr k} {
        lassign [scan_order_centre [lindex $members $k 0]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$pick_distance < 0 || $distance < $pick_distance} {
          set pick $k
          set pick_distance $distance
        }
      }
      set unit [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend new_order {*}$unit
      lassign [scan_order_centre [lindex $unit end]] px py
    }
  }
  lappend new_order {*}$last_unit
  if {[llength $new_order] != [llength $order]} {
    error "scan_order: chain $index lost flops"
  }

  # Stitch length before and after, centre to centre
  foreach {list var} [list $order total_before $new_order total_after] {
    set previous ""
    foreach inst $list {
      lassign [scan_order_centre $inst] x y
      if {$previous ne ""} {
        lassign $previous qx qy
        set $var [expr {[set $var] + (abs($x - $qx) + abs($y - $qy)) / $units_per_um}]
      }
      set previous [list $x $y]
    }
  }

  # Restitch: every SI of the chain and the scan_out buffer's input
  set out_input [$out_buffer findITerm A]
  set old_nets {}
  foreach inst $new_order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  # The stitcher's port buffer at scan_out took every load of the last flop's
  # output, functional ones too. Where it has such loads it stays as it is,
  # and the port gets a buffer of its own from the new last flop.
  set out_net [[$out_buffer findITerm Y] getNet]
  set functional 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { incr functional }
  }
  if {$functional} {
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_${index}_ordered"]
    $port connect $port_net
    set new_buffer [odb::dbInst_create $block [$out_buffer getMaster] "scan_out_${index}_ordered_buffer"]
    set location [$out_buffer getLocation]
    $new_buffer setLocation [lindex $location 0] [lindex $location 1]
    $new_buffer setPlacementStatus PLACED
    [$new_buffer findITerm Y] connect $port_net
    set out_input [$new_buffer findITerm A]
    incr added_port_buffers
  } else {
    lappend old_nets [$out_input getNet]
    $out_input disconnect
  }
  set previous $head
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $out_input connect $previous

  # Buffers that drove only scan inputs now drive nothing
  set pending $old_nets
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [$block findNet [$net getName]] eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [scan_order_driver $net]
    if {$driver eq ""} continue
    set owner [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$owner getMaster] getName]]} continue
    set input_net [[$owner findITerm A] getNet]
    odb::dbInst_destroy $owner
    odb::dbNet_destroy $net
    incr removed
    lappend pending $input_net
  }

  puts $report "$index $domain [llength $new_order] [[lindex $new_order 0] getName] [[lindex $new_order end] getName]"
}
close $report
puts [format "scan_order: first and last flops of the chains within %.1f ps of their clock's mean arrival (band %.1f ps)" \
  $end_worst $end_band]
puts [format "scan_order: %d chains ordered on the clock leaves; stitch length %.0f um before, %.0f um after; %d buffers that drove only scan inputs removed, %d port buffers added" \
  $chain_count $total_before $total_after $removed $added_port_buffers]

# Early clock taps for the SRAMs and register files (release 1.2)

proc ::sram_clock_arrival {iterm} {
  set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "sram_clock: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc ::sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::sram_clock_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set value [get_property $pin arrival_min_rise]
    if {$value eq "" || $value eq "INF"} continue
    set total [expr {$total + $value}]
    incr count
  }
  if {$count == 0} {
    error "sram_clock: no register arrivals of clk"
  }
  return [expr {$total / $count}]
}

# Nets up the branch above a tree buffer, lowest first, through buffers and
# pairs of inverters, those of the clock's own sense: {net anchor} where the
# anchor is the tree buffer whose input is that net
proc ::sram_clock_branch {buffer} {
  set levels {}
  set inverted 0
  set anchor $buffer
  set net [[$buffer findITerm A] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    if {!$inverted} {
      lappend levels [list $net $anchor]
    }
    set driver [sram_clock_driver $net]
    if {$driver eq ""} break
    set owner [$driver getInst]
    set cell [[$owner getMaster] getName]
    if {![regexp {^(BUF|INV)} $cell]} break
    if {[string match INV* $cell]} {
      set inverted [expr {!$inverted}]
    }
    set anchor $owner
    set net [[$owner findITerm A] getNet]
  }
  return $levels
}

set block [ord::get_db_block]
set offset $::env(SRAM_CLOCK_OFFSET_PS)
estimate_parasitics -placement
set mean [sram_clock_register_mean]
set target [expr {$mean - $offset}]
puts [format "sram_clock: registers of clk at %.1f ps (fast corner, mean); macro clocks aimed at %.1f ps or earlier" \
  $mean $target]

# Macro clock pins and the buffer that drives each
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "sram_clock: [$inst getName] has no clock net"
    }
    set driver [sram_clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "sram_clock: [$inst getName] is not clocked by a tree buffer"
    }
    set leaf [$driver getInst]
    set others 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { incr others }
    }
    if {$others} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set leaf [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $pin \
        -buffer_name sram_clock_tap -net_name sram_clock_tap]
      set leaf [$block findInst [get_full_name $leaf]]
    }
    dict set taps $iterm [list $leaf [sram_clock_branch $leaf] [sram_clock_arrival $iterm] 0]
  }
}

# One level up at a time for every tap still late. The leaf buffer moves
# beside the tree buffer that the net feeds, because a wire from the net
# itself to the macro loads the tree.
proc ::sram_clock_move {buffer level} {
  lassign $level net anchor
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  set location [$anchor getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

for {set level 1} {$level <= $::env(SRAM_CLOCK_LEVELS)} {incr level} {
  set moved 0
  dict for {iterm entry} $taps {
    lassign $entry leaf branch before chosen
    if {$chosen > 0 || $level >= [llength $branch]} continue
    sram_clock_move $leaf [lindex $branch $level]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
  dict for {iterm entry} $taps {
    lassign $entry leaf branch before chosen
    if {$chosen > 0 || $level >= [llength $branch]} continue
    if {[sram_clock_arrival $iterm] <= $target} {
      dict set taps $iterm [list $leaf $branch $before $level]
    }
  }
}

# Taps that no level brought early enough stay at the highest one tried.
set after_mean [sram_clock_register_mean]
set short 0
dict for {iterm entry} $taps {
  lassign $entry leaf branch before chosen
  set_dont_touch [get_cells [$leaf getName]]
  set arrival [sram_clock_arrival $iterm]
  if {$arrival > $target} { incr short }
  puts [format "sram_clock: %s/%s on %s: %.1f to %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[[$leaf findITerm A] getNet] getName] $before $arrival]
}
puts [format "sram_clock: %d macro clock pins, %d of them later than %.1f ps; registers of clk at %.1f ps (mean, was %.1f)" \
  [dict size $taps] $short $target $after_mean $mean]

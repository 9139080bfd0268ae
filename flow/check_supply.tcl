# Supply checks after the grid: every supply pin on its net, each net in one
# piece with every fixed instance reached, and no supply shape within 0.048 um
# of a reserved M7 track's centre (half its width plus the spacing).

set block [ord::get_db_block]

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "supply: [llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}

foreach net_name {VDD VSS} {
  set errors [file join $::env(REPORTS_DIR) grid_${net_name}.rpt]
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $errors} message]} {
    error "supply: $net_name grid is not connected: $message"
  }
}

# M7 rectangles of a supply wire, including the M7 part of via stacks
proc ::m7_rectangles {box} {
  if {![$box isVia]} {
    if {[[$box getTechLayer] getName] eq "M7"} {
      return [list [list [$box xMin] [$box xMax]]]
    }
    return {}
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  lassign [$box getViaXY] via_x via_y
  set found {}
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
      lappend found [list [expr {$via_x + [$shape xMin]}] [expr {$via_x + [$shape xMax]}]]
    }
  }
  return $found
}

set units [$block getDbUnitsPerMicron]
set first [expr {[[$block getDieArea] xMin] + round(0.016 * $units)}]
set step [expr {round(0.192 * $units)}]
set clearance [expr {round(0.048 * $units)}]
set touching 0
set m7_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach span [m7_rectangles $box] {
        lassign $span x0 x1
        incr m7_shapes
        set track [expr {$first + $step * (int(floor(double($x0 - $clearance - $first) / $step)) + 1)}]
        if {$track < $x1 + $clearance} {
          incr touching
        }
      }
    }
  }
}
if {$touching > 0} {
  error "supply: $touching M7 shapes of the grid lie within 0.048 um of a reserved track"
}
puts "supply: every supply pin connected, VDD and VSS grids whole, $m7_shapes M7 shapes clear of the reserved tracks"

# Macro placement
# Banks, snoop queues and the sensor are found by master, and their bank or
# head index is read from the instance name (g_bank[i], g_head[h]).

source $::env(FLOW_DIR)/floorplan_plan.tcl
set plan [floorplan_plan]
set block [ord::get_db_block]
set units [dict get $plan units]

proc ::macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc ::index_in_name {inst pattern} {
  if {![regexp $pattern [$inst getName] -> index]} {
    error "macro placement: no index in [$inst getName]"
  }
  return $index
}

proc ::put_macro {inst place} {
  lassign $place x y orient
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# Banks
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 16} {
  error "macro placement: [llength $banks] fakeram_256x128 instances, not 16"
}
foreach inst $banks {
  set index [index_in_name $inst {g_bank\\?\[(\d+)\\?\]}]
  put_macro $inst [dict get $plan banks $index]
}

# Snoop queues
set queues [macros_of fakeregfile_32x46]
if {[llength $queues] != 4} {
  error "macro placement: [llength $queues] fakeregfile_32x46 instances, not 4"
}
foreach inst $queues {
  set head [index_in_name $inst {g_head\\?\[(\d+)\\?\]}]
  put_macro $inst [dict get $plan queues $head]
}

# Sensor, its halo and the lower-metal keep-out
# The instance halo makes the tap step cut the rows 5 um clear; the
# placement blockage over the same area keeps every cell out of it.
set sensors [macros_of thermal_sensor]
if {[llength $sensors] != 1} {
  error "macro placement: [llength $sensors] thermal_sensor instances, not 1"
}
set sensor [lindex $sensors 0]
put_macro $sensor [dict get $plan sensor]

set halo [dict get $plan sensor_halo]
set outline [$sensor getBBox]
set sensor_x0 [expr {[$outline xMin] / $units}]
set sensor_y0 [expr {[$outline yMin] / $units}]
set sensor_x1 [expr {[$outline xMax] / $units}]
set sensor_y1 [expr {[$outline yMax] / $units}]
set halo_units [expr {round($halo * $units)}]
odb::dbBox_create $sensor $halo_units $halo_units $halo_units $halo_units
create_blockage -region [list [expr {$sensor_x0 - $halo}] [expr {$sensor_y0 - $halo}] \
  [expr {$sensor_x1 + $halo}] [expr {$sensor_y1 + $halo}]]

# M1 to M4 are closed over the whole sensor, but for a 0.12 um band on M4
# along its north edge, where its pins are.
set pin_band [expr {round(0.12 * $units)}]
foreach layer_name {M1 M2 M3 M4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set top [$outline yMax]
  if {$layer_name eq "M4"} {
    set top [expr {$top - $pin_band}]
  }
  odb::dbObstruction_create $block $layer [$outline xMin] [$outline yMin] [$outline xMax] $top
}

# Legality: inside the core, on the site grid, no overlaps
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set placed [concat $banks $queues $sensors]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro placement: [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    error "macro placement: [$inst getName] is off the placement grid"
  }
}
foreach first $placed {
  foreach second $placed {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      error "macro placement: [$first getName] overlaps [$second getName]"
    }
  }
}
puts "macro placement: [llength $placed] macros placed, channel [format %.3f [dict get $plan channel]] um,\
 hub band [format %.1f [expr {[lindex [dict get $plan hub] 1] - [lindex [dict get $plan hub] 0]}]] um"

# Floorplan geometry shared by the macro and pin scripts, in microns
#
# South to north: row A (banks 0 to 3 in two mirrored pairs, the sensor
# between them), row B (banks 4 to 9), the hub band, row C (banks 10 to 15)
# and the north strip under the register port. Bank pairs sit at a sixth,
# a half and five sixths of the core width, so the channels of all three rows
# line up.

proc ::floorplan_plan {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]

  dict set plan units $units
  dict set plan die [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  lassign [list [expr {[$core xMin] / $units}] [expr {[$core yMin] / $units}] \
    [expr {[$core xMax] / $units}] [expr {[$core yMax] / $units}]] core_x0 core_y0 core_x1 core_y1
  dict set plan core [list $core_x0 $core_y0 $core_x1 $core_y1]
  set site_width [expr {[$site getWidth] / $units}]
  set row_height [expr {[$site getHeight] / $units}]
  dict set plan site_width $site_width
  dict set plan row_height $row_height

  set bank [[ord::get_db] findMaster fakeram_256x128]
  set bank_width [expr {[$bank getWidth] / $units}]
  set bank_height [expr {[$bank getHeight] / $units}]
  set queue [[ord::get_db] findMaster fakeregfile_32x46]
  set queue_width [expr {[$queue getWidth] / $units}]
  set queue_height [expr {[$queue getHeight] / $units}]
  set sensor [[ord::get_db] findMaster thermal_sensor]
  set sensor_width [expr {[$sensor getWidth] / $units}]
  set sensor_height [expr {[$sensor getHeight] / $units}]

  # Rows of banks
  # A gap of 5.4 um between rows A and B leaves full-width rows for cells and
  # taps, and lets M2 to M4 cross between the channels.
  set core_width [expr {$core_x1 - $core_x0}]
  set row_gap 5.4
  set north_strip 12.0
  set row_a [expr {$core_y0}]
  # A macro's lower edge sits on a 2.16 um step from the core's corner, a
  # whole number of rows (0.27 um) and of M4 tracks (0.048 um). The SRAMs'
  # M4 pins are then on the router's tracks; half a track off, none of them
  # has an access point.
  set macro_y_step 2.16
  set row_b [snap_up [expr {$row_a + $bank_height + $row_gap}] $core_y0 $macro_y_step]
  set row_c [snap_down [expr {$core_y1 - $north_strip - $bank_height}] $core_y0 $macro_y_step]
  set hub_bottom [expr {$row_b + $bank_height}]
  set hub_top $row_c
  dict set plan rows [list A $row_a B $row_b C $row_c]
  dict set plan hub [list $hub_bottom $hub_top]
  dict set plan north_strip [list [expr {$row_c + $bank_height}] $core_y1]
  if {$hub_top - $hub_bottom < 40.0} {
    error "floorplan: the hub band is [format %.1f [expr {$hub_top - $hub_bottom}]] um tall, under 40 um; the die is too small for three bank rows"
  }

  # Mirrored pairs
  # The even bank of a pair is mirrored (MY), so both face their pin edge
  # into the channel between them. SRAM edges sit on a 1.728 um grid from the
  # die's corner, which is both a whole number of sites and of the 0.192 um M7
  # reservation step, so one power grid serves every SRAM and its straps land
  # on free M7 tracks. That rounds the channel up to 12.656 um.
  set channel 12.0
  set sram_step 1.728
  set die_x0 [lindex [dict get $plan die] 0]
  set pairs {}
  foreach sixth {1 3 5} {
    set centre [expr {$core_x0 + $sixth * $core_width / 6.0}]
    set left [snap_down [expr {$centre - $channel / 2.0 - $bank_width}] $die_x0 $sram_step]
    set right [snap_up [expr {$left + $bank_width + $channel}] $die_x0 $sram_step]
    lappend pairs [list $left $right]
  }
  dict set plan pairs $pairs
  dict set plan channel [expr {[lindex $pairs 0 1] - [lindex $pairs 0 0] - $bank_width}]

  # Banks: index {row pair}
  set banks {}
  set index 0
  foreach {row_name pair_list} {A {0 2} B {0 1 2} C {0 1 2}} {
    foreach pair $pair_list {
      foreach side {0 1} {
        set x [lindex $pairs $pair $side]
        set orient [expr {$side == 0 ? "MY" : "R0"}]
        dict set banks $index [list $x [dict get $plan rows $row_name] $orient]
        incr index
      }
    }
  }
  dict set plan banks $banks

  # Sensor: centred in x, its lower edge 15 um above the die's south edge,
  # raised to the next row boundary (15.12 um) to stay on the placement grid
  set sensor_x [snap_down [expr {$core_x0 + ($core_width - $sensor_width) / 2.0}] $core_x0 $site_width]
  set sensor_y [snap_up [expr {[lindex [dict get $plan die] 1] + 15.0}] $core_y0 $row_height]
  dict set plan sensor [list $sensor_x $sensor_y R0]
  dict set plan sensor_size [list $sensor_width $sensor_height]
  dict set plan sensor_halo 5.0

  # Snoop-queue macros: two by two on the hub band's west side, pins west,
  # heads 0 and 1 below heads 2 and 3 like their pins on the west edge
  set hub_middle [expr {($hub_bottom + $hub_top) / 2.0}]
  set column_x0 [snap_up [expr {$core_x0 + 20.0}] $die_x0 $sram_step]
  set column_x1 [snap_up [expr {$column_x0 + $queue_width + 10.0}] $die_x0 $sram_step]
  set lower_y [snap_down [expr {$hub_middle - 4.0 - $queue_height}] $core_y0 $macro_y_step]
  set upper_y [snap_up [expr {$hub_middle + 4.0}] $core_y0 $macro_y_step]
  dict set plan queues [dict create \
    0 [list $column_x0 $lower_y R0] 1 [list $column_x1 $lower_y R0] \
    2 [list $column_x0 $upper_y R0] 3 [list $column_x1 $upper_y R0]]

  return $plan
}

proc ::snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc ::snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Power grid
#
# Cells get M1 and M2 followpin rails. M8 (horizontal) and M9 (vertical)
# carry the supply across the block, and the M9 straps are its supply pins.
# The rails reach M8 through narrow M5 straps: M2 to M5 by via stacks at each
# rail, M5 to M8 by single-column stacks. Every M5 strap is centred on a free
# M7 track (x = 0.080 or 0.144 + 0.192 k), so the M7 part of each stack is one
# track wide and never touches a reserved track. The SRAMs' supply pins are
# horizontal M4 stripes, which the M5 straps over them join; the sensor's M5
# pins take their stacks to M8 directly.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($units)}]

# Offset of a strap of the given width from a grid origin, so that its centre
# lands on the free M7 track phase (0.080 or 0.144) at or after start.
proc ::free_track_offset {origin start width phase} {
  set centre [expr {0.192 * ceil(($start - $phase) / 0.192) + $phase}]
  return [format %.3f [expr {$centre - $width / 2.0 - $origin}]]
}

# Core grid
# A VDD and VSS pair every 10.752 um (56 steps of 0.192), 0.256 um apart
# centre to centre, so VDD straps sit on phase 0.080 and VSS on 0.336 = 0.144.
set m5_width 0.120
set m5_pitch 10.752
set m5_spacing [format %.3f [expr {0.256 - $m5_width}]]
set m5_offset [free_track_offset $core_x0 [expr {$core_x0 + 2.0}] $m5_width 0.080]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset -starts_with POWER
# M8 and M9 carry no signals, so their straps are wide and close: sign-off
# takes both at 0.4 ohm a square. Each snoop-queue macro (16.8 um tall, 6.5
# mW with its Liberty power and budget) has three M8 pairs over it; with
# 0.4 um M8 straps and M9 every 21.6 um it still dropped 3.4%, mostly on
# the M8 run to the nearest M9 strap. M8 stays under 0.64 um, because the
# M6 landing of each climb takes the M8 strap's width and the deck allows
# no M6 shape taller than that. The spacings follow the deck's wide-metal
# rule (0.5 um beside 0.5 um wide, 1.0 um beside 1.0 um wide).
add_pdn_stripe -grid core -layer M8 -width 0.600 -spacing 0.500 -pitch 5.400 -offset 2.000 \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.800 -offset 4.000 \
  -starts_with POWER
# The cuts of each climb to M8 stand 0.078 um apart: the kit's deck wants
# 0.045 um between V6 cuts, and pdngen would pack them 0.034 um apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -ongrid {M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Every SRAM's edges lie on the 1.728 um grid (see floorplan_plan.tcl), a
# whole number of 0.192 um steps from the die's corner, so one offset puts
# the straps on free M7 tracks over all of them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {^fakeram_256x128$ ^fakeregfile_32x46$} \
  -halo {1.0 1.0 1.0 1.0} -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch 1.152 \
  -offset [free_track_offset 0.0 0.5 $m5_width 0.080] -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_columns 1 -ongrid {M7} -cut_pitch 0.078

# Sensor grid: its own M5 pins, straight to M8
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {^thermal_sensor$} \
  -grid_over_pg_pins -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sensor -layers {M5 M8} -max_columns 1 -ongrid {M7} -cut_pitch 0.078

# Pin placement
# Host requests, snoops and responses sit on the west edge across the hub
# band, head by head: heads 0 and 1 south of the host pins, heads 2 and 3
# north of them, level with their snoop-queue macros. The DRAM side and the
# device reads take the east edge across the hub band, the register port the
# north edge above the register block.
#
# Scan: chains 0 to 15 are stitched as horizontal bands, south to north, each
# starting and ending at the west edge, so scan_in[k] and scan_out[k] sit on
# the west edge at the height of band k, on M6 clear of the M4 pins. Chain 16
# shifts on clk_reg through the register block, so its pins join the
# register port on the north edge.

source $::env(FLOW_DIR)/floorplan_plan.tcl
set plan [floorplan_plan]
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan hub] hub_bottom hub_top

proc ::bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ::head_pins {head} {
  return [concat [list rsp${head}_valid] [bus rsp${head}_msg 24] \
    [list snp${head}_valid snp${head}_credit] [bus snp${head}_msg 72]]
}

# Spreads the pins evenly along one edge between two coordinates.
proc ::spread_pins {pins edge layer from to die} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      west { set location [list $die_x0 $position] }
      east { set location [list $die_x1 $position] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: head 0, head 1, host and core controls, head 2, head 3
set host [concat {host_req_valid} [bus host_req_hdr 96] {host_req_ready host_rwd_ready}]
set controls {clk rst_n scan_en test_mode}
set west [concat [head_pins 0] [head_pins 1] [lrange $host 0 48] $controls [lrange $host 49 end] \
  [head_pins 2] [head_pins 3]]
spread_pins $west west M4 [expr {$hub_bottom + 1.0}] [expr {$hub_top - 1.0}] [dict get $plan die]

# East: DRAM side below the device reads
set dram [concat {dram_req_ready dram_req_valid} [bus dram_req_hdr 104]]
set device [concat {dev_req_valid dev_req_ready dev_gnt_valid} [bus dev_req_hdr 64] [bus dev_gnt_tag 16]]
spread_pins [concat $dram $device] east M4 [expr {$hub_bottom + 1.0}] [expr {$hub_top - 1.0}] \
  [dict get $plan die]

# North: register port, its clock and reset, chain 16
set register [concat {clk_reg rst_reg_n reg_req reg_we} [bus reg_addr 16] [bus reg_wdata 32] \
  {reg_ack} [bus reg_rdata 32] {scan_in[16] scan_out[16]}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set half_span [expr {[llength $register] * 0.288 / 2.0}]
spread_pins $register north M5 [expr {$middle - $half_span}] [expr {$middle + $half_span}] \
  [dict get $plan die]

# West, M6: scan chains 0 to 15 at the heights of their bands
set band [expr {($core_y1 - $core_y0) / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
  set centre [expr {$core_y0 + ($chain + 0.5) * $band}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M6 -location [list $die_x0 [expr {$centre - 0.5}]] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M6 -location [list $die_x0 [expr {$centre + 0.5}]] \
    -force_to_die_boundary
}

# Every port must now have its place.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
puts "pins: [llength [[ord::get_db_block] getBTerms]] ports placed"

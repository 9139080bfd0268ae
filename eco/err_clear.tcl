# Release 1.1 ECO on the routed layout of 1.0: CTRL.ERR_CLEAR
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Netlist helpers
proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name"
  }
  return $inst
}

proc is_pass_through {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# What a net carries: a register's QN or an input port, seen through buffers
# and inverters, and how many inversions lie between
proc source_of {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list "" $inversions]
    }
    set inst [$iterm getInst]
    if {![is_pass_through $inst]} {
      return [list [$inst getName] $inversions]
    }
    if {[is_inverter $inst]} {
      incr inversions
    }
    set net [[input_of $inst] getNet]
  }
}

# The logic gate behind a register's D pin, and the buffers and inverter
# pairs between them (hold and rebuffer cells), from the gate on
proc load_path {flop} {
  set net [[$flop findITerm D] getNet]
  set passes {}
  set inversions 0
  while {1} {
    set inst [[driver $net] getInst]
    if {![is_pass_through $inst]} break
    if {[is_inverter $inst]} {
      incr inversions
    }
    set passes [linsert $passes 0 $inst]
    set net [[input_of $inst] getNet]
  }
  if {$inversions % 2} {
    error "ECO: [$flop getName] loads the inverse of [$inst getName]"
  }
  return [list $inst $passes]
}

proc gate_behind {flop} {
  return [lindex [load_path $flop] 0]
}

# Every new cell and every net that gains or loses a pin is recorded, for
# placement, routing and the report.
set new_cells {}
set changed_nets {}

proc add_cell {master_name name near} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

proc location {inst} {
  return [$inst getLocation]
}

# A copy of a gate, its inputs taken from the same nets except where the
# source is replaced: each entry maps a register or port to the pair
# {net of the same polarity as its QN or the port, inverted net}.
proc copy_gate {model name near replacements output} {
  set inst [add_cell [[$model getMaster] getName] $name $near]
  foreach iterm [$model getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      attach $inst $pin $output
      continue
    }
    lassign [source_of $net] source inversions
    if {[dict exists $replacements $source]} {
      set net [lindex [dict get $replacements $source] [expr {$inversions % 2}]]
    }
    attach $inst $pin $net
  }
  return $inst
}

# A new register's D path as a copy of its model's, gate and buffers alike,
# so that it keeps the model's hold margin
proc copy_load {model flop name replacements} {
  lassign [load_path $model] gate passes
  set near [location $flop]
  set net [add_net "${name}_net"]
  copy_gate $gate $name $near $replacements $net
  set stage 0
  foreach pass $passes {
    incr stage
    set inst [add_cell [[$pass getMaster] getName] "${name}_stage$stage" $near]
    attach $inst [[[input_of $pass] getMTerm] getName] $net
    set net [add_net "${name}_stage${stage}_net"]
    attach $inst [[[output_of $pass] getMTerm] getName] $net
  }
  attach $flop D $net
}

# Scan link: the load of a QN net that leads, through buffers only, to the
# next SI pin or to a scan output port
proc leads_to_scan {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![is_pass_through $inst]} {
    return 0
  }
  set net [[output_of $inst] getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  set loads [lmap load [$net getITerms] {
    if {![$load isInputSignal]} continue
    leads_to_scan $load
  }]
  if {1 in $loads && 0 in $loads} {
    error "ECO: [$inst getName] drives both scan and logic"
  }
  return [expr {1 in $loads}]
}

# A new flop goes into its neighbour's chain right after it. Every link is
# QN to SI, so the chain keeps its inversions per flop.
proc insert_in_chain {neighbour flop} {
  set neighbour_net [[$neighbour findITerm QN] getNet]
  set links [lmap load [$neighbour_net getITerms] {
    if {![$load isInputSignal] || ![leads_to_scan $load]} continue
    set load
  }]
  if {[llength $links] != 1} {
    error "ECO: [$neighbour getName] has [llength $links] scan links"
  }
  set link [lindex $links 0]
  attach [$link getInst] [[$link getMTerm] getName] [[$flop findITerm QN] getNet]
  attach $flop SI $neighbour_net
}

# A scan flop of its neighbour's kind, clock leaf and scan enable, with its
# QN net and an inverter that gives the register's value
proc add_register {name neighbour near} {
  set flop [add_cell [[$neighbour getMaster] getName] $name $near]
  attach $flop CLK [[$neighbour findITerm CLK] getNet]
  attach $flop SE [[$neighbour findITerm SE] getNet]
  set qn [add_net "${name}_qn"]
  attach $flop QN $qn
  set value [add_net "${name}_value"]
  set inverter [add_cell INVx1_ASAP7_75t_R "${name}_inverter" $near]
  attach $inverter A $qn
  attach $inverter Y $value
  return [list $flop $qn $value]
}

# Released registers
set reg_parity [register {u_reg_block.parity_inject$_DFFE_PP_}]
set reg_cfg_parity [register {u_reg_block.cfg_data\[2\]$_DFFE_PP_}]
set core_parity [register {u_core_regs.parity_inject$_DFFE_PP_}]
set rdata_parity [register {u_reg_block.reg_rdata\[4\]$_DFF_P_}]
set rdata_clear [register {u_reg_block.reg_rdata\[8\]$_DFF_P_}]
set reg_parity_name [$reg_parity getName]
set reg_cfg_parity_name [$reg_cfg_parity getName]
set core_parity_name [$core_parity getName]

# reg_wdata[8] port buffer
# The bit was unread in 1.0, so its port net has no loads yet. It gets a
# port buffer like reg_wdata[4], beside that one.
set wdata_parity_loads [[[$block findBTerm {reg_wdata[4]}] getNet] getITerms]
if {[llength $wdata_parity_loads] != 1} {
  error "ECO: reg_wdata\[4\] has no single port buffer"
}
set wdata_parity_buffer [[lindex $wdata_parity_loads 0] getInst]
set wdata_clear_port [[$block findBTerm {reg_wdata[8]}] getNet]
set wdata_clear [add_net eco_reg_wdata_8_buffered]
set wdata_buffer [add_cell [[$wdata_parity_buffer getMaster] getName] eco_reg_wdata_8_buffer \
  [location $wdata_parity_buffer]]
attach $wdata_buffer A $wdata_clear_port
attach $wdata_buffer Y $wdata_clear

# reg_block err_clear
# Loads reg_wdata[8] on ctrl_write, as parity_inject loads reg_wdata[4].
lassign [add_register {u_reg_block.err_clear$_DFFE_PP_} $reg_parity [location $reg_parity]] \
  reg_clear reg_clear_qn reg_clear_value
copy_load $reg_parity $reg_clear eco_reg_err_clear_load \
  [dict create $reg_parity_name [list $reg_clear_qn $reg_clear_value] \
     {reg_wdata[4]} [list $wdata_clear $wdata_clear]]
insert_in_chain $reg_parity $reg_clear

# cfg_data[3]
# Loads err_clear on cfg_capture, as cfg_data[2] loads parity_inject.
lassign [add_register {u_reg_block.cfg_data\[3\]$_DFFE_PP_} $reg_cfg_parity [location $reg_cfg_parity]] \
  cfg_clear cfg_clear_qn cfg_clear_value
copy_load $reg_cfg_parity $cfg_clear eco_cfg_data_3_load \
  [dict create $reg_cfg_parity_name [list $cfg_clear_qn $cfg_clear_value] \
     $reg_parity_name [list $reg_clear_qn $reg_clear_value]]
insert_in_chain $reg_cfg_parity $cfg_clear

# core_regs err_clear
# Loads cfg_data[3] when the copy is taken, as parity_inject loads
# cfg_data[2]. The flop sits by that load gate, beside the error counters,
# and joins the chain and clock leaf of the nearest core register there.
set core_load [gate_behind $core_parity]
set core_near [location $core_load]
set core_neighbour ""
set best 0
foreach inst [$block getInsts] {
  if {![string match {u_core_regs.*} [$inst getName]]
      || ![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [location $inst] x y
  set distance [expr {abs($x - [lindex $core_near 0]) + abs($y - [lindex $core_near 1])}]
  if {$core_neighbour eq "" || $distance < $best} {
    set core_neighbour $inst
    set best $distance
  }
}
lassign [add_register {u_core_regs.err_clear$_DFFE_PP_} $core_neighbour $core_near] \
  core_clear core_clear_qn core_clear_value
copy_load $core_parity $core_clear eco_core_err_clear_load \
  [dict create $reg_cfg_parity_name [list $cfg_clear_qn $cfg_clear_value] \
     $core_parity_name [list $core_clear_qn $core_clear_value]]
insert_in_chain $core_neighbour $core_clear

# Error counters
# While err_clear is set, each counter bit loads 0: its D is ANDed with the
# register's QN, through one buffer per counter beside its 16 flops.
set counters {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_regs\.err_count\\\[(\d+)\\\]\\\[(\d+)\\\]} [$inst getName] -> counter bit]} {
    dict lappend counters $counter [list $bit $inst]
  }
}
if {[dict size $counters] != 7 || [llength [concat {*}[dict values $counters]]] != 112} {
  error "ECO: expected 7 error counters of 16 bits"
}
dict for {counter bits} $counters {
  set x 0
  set y 0
  foreach entry $bits {
    lassign [location [lindex $entry 1]] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set centre [list [expr {$x / 16}] [expr {$y / 16}]]
  set clear [add_net eco_err_clear_n_$counter]
  set buffer [add_cell BUFx4_ASAP7_75t_R eco_err_clear_buffer_$counter $centre]
  attach $buffer A $core_clear_qn
  attach $buffer Y $clear
  foreach entry $bits {
    lassign $entry bit flop
    set data [[$flop findITerm D] getNet]
    set cleared [add_net eco_err_count_${counter}_${bit}_d]
    set gate [add_cell AND2x2_ASAP7_75t_R eco_err_count_${counter}_${bit}_clear [location $flop]]
    attach $gate A $data
    attach $gate B $clear
    attach $gate Y $cleared
    attach $flop D $cleared
  }
}

# CTRL read of bit 8
# reg_rdata[4] takes parity_inject through a read gate, in one product with
# the CTRL read select, and that gate's output through an AND with the
# port reset. Bit 8 is ORed with the same select, reset and err_clear.
set select {}
foreach load [[[$reg_parity findITerm QN] getNet] getITerms] {
  set inst [$load getInst]
  if {![is_inverter $inst]} continue
  foreach value_load [[[output_of $inst] getNet] getITerms] {
    if {[$value_load isInputSignal]} {
      lappend select $value_load
    }
  }
}
set rdata_gate [gate_behind $rdata_parity]
set read_pin ""
foreach iterm $select {
  set output_net [[output_of [$iterm getInst]] getNet]
  foreach load [$output_net getITerms] {
    if {[$load getInst] eq $rdata_gate} {
      set read_pin $iterm
      set reset_pins [lmap pin [$rdata_gate getITerms] {
        if {![$pin isInputSignal] || $pin eq $load} continue
        set pin
      }]
    }
  }
}
if {$read_pin eq "" || [llength $reset_pins] != 1} {
  error "ECO: no CTRL read of parity_inject in front of [$rdata_gate getName]"
}
set read_gate [$read_pin getInst]
regexp {^([A-Z])\d$} [[$read_pin getMTerm] getName] -> product
set terms [list [[lindex $reset_pins 0] getNet] $reg_clear_value]
foreach pin [$read_gate getITerms] {
  set pin_name [[$pin getMTerm] getName]
  if {[regexp "^${product}\\d\$" $pin_name] && $pin ne $read_pin} {
    lappend terms [$pin getNet]
  }
}
if {[llength $terms] != 4} {
  error "ECO: the CTRL read product of [$read_gate getName] has [llength $terms] terms"
}
set ctrl_read [add_net eco_reg_rdata_8_ctrl]
set ctrl_gate [add_cell AND4x1_ASAP7_75t_R eco_reg_rdata_8_ctrl_read [location $rdata_clear]]
foreach pin {A B C D} net $terms {
  attach $ctrl_gate $pin $net
}
attach $ctrl_gate Y $ctrl_read
set rdata_d [add_net eco_reg_rdata_8_d]
set rdata_or [add_cell OR2x2_ASAP7_75t_R eco_reg_rdata_8_or [location $rdata_clear]]
attach $rdata_or A [[$rdata_clear findITerm D] getNet]
attach $rdata_or B $ctrl_read
attach $rdata_or Y $rdata_d
attach $rdata_clear D $rdata_d

# Placement
# The fill cells in a small window around each new cell are removed, every
# other cell is locked, and the legalizer moves only the new cells into the
# freed sites. Fill goes back into what the new cells leave free.
set units [$block getDbUnitsPerMicron]
set reach_x [expr {3 * $units}]
set reach_y [expr {1 * $units}]
set bucket [expr {2 * $units}]
set fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [location $inst] x y
  dict lappend fillers "[expr {$x / $bucket}] [expr {$y / $bucket}]" $inst
}
set removed_fillers 0
foreach inst $new_cells {
  lassign [location $inst] x y
  for {set bx [expr {($x - $reach_x) / $bucket}]} {$bx <= ($x + $reach_x) / $bucket} {incr bx} {
    for {set by [expr {($y - $reach_y) / $bucket}]} {$by <= ($y + $reach_y) / $bucket} {incr by} {
      if {![dict exists $fillers "$bx $by"]} continue
      foreach filler [dict get $fillers "$bx $by"] {
        odb::dbInst_destroy $filler
        incr removed_fillers
      }
      dict unset fillers "$bx $by"
    }
  }
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added_fillers [expr {[llength [$block getInsts]] - $before_fill}]
global_connect

# Incremental route
set unwired 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unwired
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_3_err_clear_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
set stream [open $drc_report]
set router_violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
if {$router_violations > 0} {
  error "ECO: $router_violations router violations, see $drc_report"
}
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_3_err_clear_antennas.rpt]
if {$antenna_violations > 0} {
  error "ECO: $antenna_violations antenna violations"
}

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Scan chains
# Each chain is traced from its scan input to its scan output and written
# as the stitcher's report, for the scan shift run.
proc next_flop {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return END
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_pass_through $inst]} {
      set found [next_flop [[output_of $inst] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set released [open $::env(ECO_START_CHAINS)]
gets $released header
set chain_rows {}
while {[gets $released line] >= 0} {
  lassign $line chain domain length
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set flop [next_flop $net]] ni {END ""}} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$flop ne "END"} {
    error "ECO: chain $chain breaks after [llength $flops] flops"
  }
  lappend chain_rows [list $chain $domain $length [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $released
set stream [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $stream $header
foreach row $chain_rows {
  lassign $row chain domain - length first last
  puts $stream "$chain $domain $length $first $last"
}
close $stream

# Report
set kinds {}
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
set stream [open $::env(REPORTS_DIR)/5_3_err_clear.rpt w]
puts $stream "ECO: CTRL.ERR_CLEAR on $::env(ECO_START_DATABASE)"
puts $stream ""
puts $stream "cells added: [llength $new_cells]"
dict for {kind count} [lsort -stride 2 $kinds] {
  puts $stream [format "  %-24s %4d" $kind $count]
}
puts $stream "nets changed: [dict size $changed_nets] (wires removed from $unwired, the rest new)"
puts $stream "fill cells removed: $removed_fillers, put back: $added_fillers"
puts $stream "registers added:"
foreach flop [list $reg_clear $cfg_clear $core_clear] {
  puts $stream "  [$flop getName] clock [[[$flop findITerm CLK] getNet] getName]"
}
puts $stream "core err_clear beside [$core_neighbour getName]"
puts $stream "counter bits cleared: [llength [concat {*}[dict values $counters]]]"
puts $stream "CTRL read of bit 8: select and reset from [$read_gate getName] and [$rdata_gate getName]"
puts $stream "router violations: $router_violations, antenna violations: $antenna_violations"
puts $stream ""
puts $stream "chain domain released eco"
foreach row $chain_rows {
  lassign $row chain domain released length
  if {$released != $length} {
    puts $stream "$chain $domain $released $length"
  }
}
close $stream
puts [exec cat $::env(REPORTS_DIR)/5_3_err_clear.rpt]

# Port registers' clock leaves toward the mean arrival (release 1.3)
source $::env(REL12_DIR)/port_clocks_procs.tcl

# The master one threshold voltage faster (direction 1) or slower (-1)
proc ::port_clocks_vt_steps {inst direction} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> size flavour]} {
    return {}
  }
  set index [expr {[lsearch -exact $::port_clocks_flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $::port_clocks_flavours]} {
    return {}
  }
  set step "${size}_ASAP7_75t_[lindex $::port_clocks_flavours $index]"
  set master [[ord::get_db] findMaster $step]
  if {$master eq "NULL"} {
    error "port_clocks: no master $step"
  }
  return [list $master]
}

set steps [dict get {vt port_clocks_vt_steps size port_clocks_steps} $::env(ECO_PORT_CLOCKS_STEPS)]
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]]} {
    dict set buffers [$inst getName] [$inst getMaster]
  }
}
port_clocks_balance $::env(ECO_PORT_CLOCKS_BAND_PS) $::env(ECO_PORT_CLOCKS_LEVELS) \
  $::env(ECO_PORT_CLOCKS_MAX_SLEW_PS) $::env(ECO_PORT_CLOCKS_ROUNDS) $steps {}
dict for {name old} $buffers {
  set new [[[ord::get_db_block] findInst $name] getMaster]
  if {$new eq $old} continue
  incr ::eco_pre_repair_changes
  if {[$new getWidth] != [$old getWidth] || [regsub {_ASAP7_75t_.*} [$new getName] {}] ne [regsub {_ASAP7_75t_.*} [$old getName] {}]} {
    dict set ::eco_pre_repair_resized $name [$old getName]
  }
}
puts "port_clocks: $::eco_pre_repair_changes masters changed, [dict size $::eco_pre_repair_resized] of them to another size"

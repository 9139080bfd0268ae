# Scan chains, stitched by location after the first global placement
#
# Chains 0 to 15 hold the flops of clk, chain 16 those of clk_reg, so no
# chain crosses a domain. The clk flops are cut into 16 horizontal bands of
# equal count, south to north; each band is walked in four passes, west to
# east and back, so its chain starts and ends near its pins on the west edge.
# A synchronizer's first stage is always followed by its own second stage,
# so no chain ends on it and its output feeds no other flop.

set block [ord::get_db_block]

proc ::is_pass_through {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc ::is_bterm {object} {
  return [string match {*dbBTerm*} $object]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The driver behind buffers and inverters: a port, or an output pin of some
# other cell. Clock gates are passed too when follow_gates is set.
proc ::source_of {iterm follow_gates} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_bterm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {$follow_gates && [string match {ICG*} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_pass_through $master_name]} {
      set input ""
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      set net [$input getNet]
    } else {
      return $driver
    }
  }
  return ""
}

proc ::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units (lists of flops) in passes across a band, south to north,
# west to east first. Entries are {unit x y}.
proc ::serpentine {units passes} {
  set by_height [lsort -integer -index 2 [lmap unit $units {
    list $unit {*}[centre [lindex $unit 0]]
  }]]
  set count [llength $by_height]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set first [expr {$pass * $count / $passes}]
    set last [expr {($pass + 1) * $count / $passes - 1}]
    set direction [expr {$pass % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 [lrange $by_height $first $last]] {
      lappend order {*}[lindex $entry 0]
    }
  }
  return $order
}

proc ::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Flops by clock
set domains [dict create clk {} clk_reg {}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
  set clock [source_of [$inst findITerm CLK] 1]
  if {$clock eq "" || ![is_bterm $clock] || ![dict exists $domains [$clock getName]]} {
    error "scan: [$inst getName] is clocked by neither clk nor clk_reg"
  }
  dict lappend domains [$clock getName] $inst
  dict set flops $inst [$clock getName]
}

# Synchronizers: a first stage takes a reset port or a flop of the other
# clock straight into D; its second stage takes the first stage's output.
set second_of {}
set followers {}
foreach inst [dict keys $flops] {
  set data [source_of [$inst findITerm D] 0]
  if {$data eq ""} continue
  if {[is_bterm $data]} {
    set first_stage [expr {[$data getName] in {rst_n rst_reg_n}}]
  } else {
    set driver [$data getInst]
    set first_stage [expr {[dict exists $flops $driver] &&
      [dict get $flops $driver] ne [dict get $flops $inst]}]
    if {[dict exists $flops $driver] && [dict get $flops $driver] eq [dict get $flops $inst]} {
      dict lappend followers $driver $inst
    }
  }
  if {$first_stage} {
    dict set second_of $inst {}
  }
}
foreach first [dict keys $second_of] {
  if {![dict exists $followers $first] || [llength [dict get $followers $first]] != 1} {
    error "scan: synchronizer stage [$first getName] has no single second stage"
  }
  dict set second_of $first [lindex [dict get $followers $first] 0]
}

# Units: a first stage with its second stage, else a single flop
proc ::units_of {insts second_of} {
  set seconds [dict values $second_of]
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    if {[dict exists $second_of $inst]} {
      lappend units [list $inst [dict get $second_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Chains 0 to 15: bands of clk flops of equal count
set core_units [units_of [dict get $domains clk] $second_of]
set core_units [lsort -integer -index 2 [lmap unit $core_units { list $unit {*}[centre [lindex $unit 0]] }]]
set total [llength [dict get $domains clk]]
set chains {}
set band {}
set filled 0
set chain 0
foreach entry $core_units {
  set unit [lindex $entry 0]
  lappend band $unit
  incr filled [llength $unit]
  if {$chain < 15 && $filled >= ($chain + 1) * $total / 16.0} {
    dict set chains $chain [serpentine $band 4]
    set band {}
    incr chain
  }
}
dict set chains $chain [serpentine $band 4]

# Chain 16: the clk_reg flops
dict set chains 16 [serpentine [units_of [dict get $domains clk_reg] $second_of] 2]

# Stitching: scan_in[k], then each flop's QN into the next flop's SI, then scan_out[k]
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report "chain domain flops first last"
dict for {chain order} $chains {
  if {[llength $order] == 0} {
    error "scan: chain $chain has no flops"
  }
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The port's stand-in driver from the RTL goes when nothing else reads it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set driver [net_driver $old_net]
    set readers [expr {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]]}]
    if {$driver ne "" && ![is_bterm $driver] && $readers == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    } else {
      # The net keeps the port's name, which the netlist would read as the
      # port itself, with two drivers.
      $old_net rename "scan_out_${chain}_constant"
    }
  }
  $out_port connect $previous

  set domain [expr {$chain < 16 ? "clk" : "clk_reg"}]
  puts $report "$chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# Port buffers
# The chains' ports were unconnected when the flow buffered the ports.
dict for {chain order} $chains {
  foreach {port direction} [list "scan_in\\\[$chain\\\]" in "scan_out\\\[$chain\\\]" out] {
    set net [get_nets -of_objects [get_ports $port]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
      -buffer_name scan_${direction}_${chain}_buffer -net_name scan_${direction}_${chain}_buffered
  }
}
puts "scan: [dict size $chains] chains stitched, [dict size $second_of] synchronizers kept in order"

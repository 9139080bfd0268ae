# Hold slack at sequential inputs by class, for the stage logs
proc ::hold_classes {label margin} {
  set classes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match fakeram* $cell]} {
      set kind sram
    } elseif {[string match fakeregfile* $cell]} {
      set kind regfile
    } elseif {[string match SDFH* $cell] || [string match DFF* $cell]} {
      set kind flop
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set pin [[$iterm getMTerm] getName]
      dict lappend classes [expr {$kind eq "flop" ? "flop $pin" : "$kind inputs"}] "[$inst getName]/$pin"
    }
  }
  foreach class [lsort [dict keys $classes]] {
    set count 0
    set short 0
    set negative 0
    set under_five 0
    set worst ""
    foreach name [dict get $classes $class] {
      set slack [get_property [get_pins $name] slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      incr count
      if {$slack < $margin} { incr short }
      if {$slack < 5} { incr under_five }
      if {$slack < 0} { incr negative }
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "hold_classes (%s): %-14s %6d pins, under 0/5/%s ps: %5d %5d %5d, worst %s ps" \
      $label $class $count $margin $negative $under_five $short \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
  }
}

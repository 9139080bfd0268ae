# Checks that stop the flow, shared by the hooks

# Endpoints without a required time. An endpoint that only a set_max_delay
# from an asynchronous port reaches (a reset synchronizer's first stage) is
# timed, although check_setup lists it, so it is taken off the list.
proc ::reads_nothing {port} {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        return 0
      }
    }
  }
  return 1
}

proc ::unconstrained_endpoints {} {
  set report [file join $::env(REPORTS_DIR) unconstrained_endpoints.rpt]
  check_setup -verbose -unconstrained_endpoints > $report
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set unconstrained {}
  set listing 0
  foreach line $lines {
    if {[string match {Warning*unconstrained endpoint*} $line]} {
      set listing 1
      continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    if {![string match {  *} $line]} {
      set listing 0
      continue
    }
    set pin_name [string trim $line]
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $pin_name]
      # An input that the logic never reads (spare header bits) reaches no
      # register, so it has nothing to time.
      if {[llength $pins] > 0 && [::reads_nothing $pins]} continue
    }
    if {[llength $pins] > 0 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} continue
    lappend unconstrained $pin_name
  }
  return $unconstrained
}

proc ::stop_on_unconstrained_endpoints {stage} {
  set unconstrained [::unconstrained_endpoints]
  if {[llength $unconstrained] > 0} {
    foreach pin [lrange $unconstrained 0 19] {
      puts "  unconstrained: $pin"
    }
    error "$stage: [llength $unconstrained] unconstrained endpoints"
  }
  puts "$stage: every endpoint is constrained"
}

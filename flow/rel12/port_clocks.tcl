# Port registers' clock leaves brought near the mean arrival (release 1.2)
source $::env(REL12_DIR)/port_clocks_procs.tcl
port_clocks_balance $::env(PORT_CLOCKS_BAND_PS) $::env(PORT_CLOCKS_LEVELS) $::env(PORT_CLOCKS_MAX_SLEW_PS) \
  $::env(PORT_CLOCKS_ROUNDS) port_clocks_steps {estimate_parasitics -placement}

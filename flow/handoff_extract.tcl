# Parasitics of the final layout for one corner
source $::env(FLOW_DIR)/handoff_load.tcl
handoff_load $::env(HANDOFF_CORNER)

# Via resistances of sign-off, in ohm a cut. The kit's LEF gives none, and the
# database holds only what the flow set for its estimates, with nothing on V9.
set tech [ord::get_db_tech]
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

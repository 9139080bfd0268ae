# Parasitics of the ECO stage's DEF, extracted as sign-off extracts them
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_4_eco.def

set tech [ord::get_db_tech]
foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Hold slack of every timed endpoint under 30 ps, at one stage of the flow,
# for the correlation of the stages' hold figures (release 1.2)
# HOLD_STAGE_DB names the database: 4_cts and 5_1_grt are timed on the
# stage's own estimate, 5_3_fillcell on extracted wires with sign-off's cut
# resistances, as the post-route ECO stage times it. Both modes are read,
# each at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_STAGE_DB).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

set stream [open $::env(HOLD_STAGE_OUT) w]
foreach {mode sdc} $::env(ECO_MODES) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  switch -glob $::env(HOLD_STAGE_DB) {
    4_* { estimate_parasitics -placement }
    5_1_* { estimate_parasitics -global_routing }
    default {
      set tech [ord::get_db_tech]
      foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
        [$tech findLayer $layer] setResistance $ohms
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
    }
  }
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0.030 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    puts $stream "$mode $pin [format %.2f [expr {[get_property $path slack] * 1000.0}]]"
  }
}
close $stream

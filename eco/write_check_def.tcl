# The ECO layout for the floorplan check, without fill cells, which the
# check would count as placed cells, and with the routing blockages that
# the final DEF leaves out
read_db $::env(RESULTS_DIR)/6_final.odb
remove_fillers
write_def $::env(RESULTS_DIR)/6_final_check.def

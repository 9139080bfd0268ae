# The placed design as DEF too, for tools that cannot read this database
write_def $::env(RESULTS_DIR)/3_place.def

# Clock-tree stage of release 1.3: the root buffer, then the steps of 1.2
source $::env(REL13_DIR)/root_delay.tcl
source $::env(REL12_DIR)/cts_post.tcl

# Clock-tree stage of release 1.4: the steps of 1.2, without 1.3's root buffer
source $::env(REL12_DIR)/cts_post.tcl

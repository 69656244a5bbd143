# Abstract view

source $::env(FLOW_DIR)/common/open.tcl

# Block every layer that the partition uses, since the top routes nothing across it below TopMetal2
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef

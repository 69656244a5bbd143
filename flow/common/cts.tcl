# Clock tree

set stage_corners $::env(REPAIR_CORNERS)
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(REPORTS)

# Build the tree, or let the level build its own
# The library's fanout limit of 8 binds the tree's nets too, so clusters hold 8 sinks at most.
estimate_parasitics -placement
if {[file exists $::env(LEVEL_DIR)/cts.tcl]} {
  source $::env(LEVEL_DIR)/cts.tcl
} else {
  clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$::clock_tree_options
}
report_cts -out_file $reports/cts_tree.rpt

# Read the constraints again, so that port delays count from the tree's mean arrival
set ::clock_tree_built 1
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: done"

# Repair setup, then hold with a margin for the SRAMs' long hold times
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize and join the new cells' supplies
detailed_placement
check_placement -verbose
global_connect

# Report timing at every corner, and the tree
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
source $::env(FLOW_DIR)/common/clock_report.tcl
report_clock_tree $::env(CLOCK_PORT) $stage_corners $reports/cts_clock_tree.txt
report_design_area > $reports/cts_area.rpt

set summary [open $reports/cts_summary.txt w]
puts $summary "setup_wns_ns [sta::worst_slack -max]"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns [sta::worst_slack -min]"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
close $summary
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

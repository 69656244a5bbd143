# Routing

set stage_corners $::env(REPAIR_CORNERS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(REPORTS)

# Leave part of each layer to the detailed router
foreach pair $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $pair :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# Level's own steps ahead of global routing
if {[file exists $::env(LEVEL_DIR)/route.tcl]} {
  source $::env(LEVEL_DIR)/route.tcl
}

# Route globally; overflow stops the stage
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes, then route the nets that moved
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# Protect gates against long wires with diodes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
write_guides $reports/route.guide

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Fill the rows with plain fill cells, since decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Check antennas and the rules on the routed layout
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
drt::check_drc -output_file $reports/route_check_drc.rpt

# Save ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Report timing on extracted wires at every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
report_design_area > $reports/route_area.rpt

set summary [open $reports/route_summary.txt w]
puts $summary "setup_wns_ns [sta::worst_slack -max]"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns [sta::worst_slack -min]"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
puts $summary "antenna_violations $antennas"
close $summary
report_design_area
report_worst_slack -max
report_worst_slack -min

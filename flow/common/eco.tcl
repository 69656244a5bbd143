# Timing ECO on the routed design

set stage_corners $::env(REPAIR_CORNERS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(REPORTS)

# Time the routed wires at every corner
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extracted_timing $::env(STAGE_OUT)_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: before, setup WNS $setup_before ns, hold WNS $hold_before ns, $limits_before slew, capacitance and fanout violations"
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_before_hold.rpt

# Repair only what fails, and route the changed nets again
set margin $::env(ECO_HOLD_MARGIN)
if {$setup_before < 0 || $hold_before < $margin || $limits_before > 0} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts "eco: nothing to repair"
}
check_placement -verbose

# Check antennas and the rules again
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
drt::check_drc -output_file $reports/eco_check_drc.rpt

# Save ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Report the final timing on extracted wires
extracted_timing $::env(STAGE_OUT).spef
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
source $::env(FLOW_DIR)/common/clock_report.tcl
report_clock_tree $::env(CLOCK_PORT) $stage_corners $reports/final_clock_tree.txt
report_design_area > $reports/final_area.rpt

set summary [open $reports/final_summary.txt w]
puts $summary "setup_wns_ns [sta::worst_slack -max]"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns [sta::worst_slack -min]"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
puts $summary "antenna_violations $antennas"
close $summary
report_design_area
report_worst_slack -max
report_worst_slack -min

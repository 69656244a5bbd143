# Top checks on the global routes

# Time the functional mode, with the test controls held by case analysis
set reports $::env(REPORTS)
read_sdc $::env(SDC_FUNC)
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/groute_func_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/groute_func_hold.rpt
set summary [open $reports/groute_func_summary.txt w]
puts $summary "setup_wns_ns [sta::worst_slack -max]"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns [sta::worst_slack -min]"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
close $summary
puts "groute: functional mode"
report_worst_slack -max
report_worst_slack -min

# Count the routed nets against the tracks of the strip and the channels
set placed [file rootname $::env(STAGE_IN)].def
puts [exec python3 scripts/top_congestion.py --def $placed --guides $::env(STAGE_OUT).guide \
  --out $reports/groute_regions.txt]

# Draw the placed top by unit
puts [exec python3 scripts/top_picture.py --def $placed \
  --out $reports/rossano_bf_placed.png]

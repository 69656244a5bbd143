# Global route of the placed design

source $::env(FLOW_DIR)/common/open.tcl

# Leave part of each layer to the detailed router
foreach pair $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $pair :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# Route with overflow allowed, so that the congestion is reported rather than stopping the stage
set reports $::env(REPORTS)
global_route -verbose -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
write_guides $::env(STAGE_OUT).guide

# Write the router's capacity and use of every gcell, for the congestion map
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set table [open $reports/groute_gcells.csv w]
puts $table "layer,column,row,x_um,y_um,capacity,usage"
set dbu [$block getDbUnitsPerMicron]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[lindex [$grid getGridX] $column] / double($dbu)}]
    for {set row 0} {$row < $rows} {incr row} {
      set capacity [$grid getCapacity $layer $column $row]
      if {$capacity == 0 && [$grid getUsage $layer $column $row] == 0} {
        continue
      }
      puts $table "[$layer getName],$column,$row,$x,[expr {[lindex [$grid getGridY] $row] / double($dbu)}],$capacity,[$grid getUsage $layer $column $row]"
    }
  }
}
close $table

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/groute_hold.rpt
set summary [open $reports/groute_summary.txt w]
puts $summary "setup_wns_ns [sta::worst_slack -max]"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns [sta::worst_slack -min]"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
close $summary
report_worst_slack -max
report_worst_slack -min

# Level's own steps on the global routes
if {[file exists $::env(LEVEL_DIR)/groute.tcl]} {
  source $::env(LEVEL_DIR)/groute.tcl
}

write_db $::env(STAGE_OUT).odb

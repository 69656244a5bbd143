# Functional ECO on the routed top

set stage_corners $::env(REPAIR_CORNERS)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the start database on extracted wires
proc timing_summary {label spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: $label, setup WNS $setup ns, hold WNS $hold ns, $limits slew, capacitance and fanout violations"
  return [list $setup $hold $limits]
}
lassign [timing_summary "start database" $::env(STAGE_OUT)_start.spef] setup_start hold_start limits_start

# Read the patch
set edits {}
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
  lappend edits [split $line "\t"]
}
close $stream

# Free the rows and route from the start's global routes
remove_fillers
foreach pair $::env(ROUTE_LAYER_ADJUSTMENTS) {
  lassign [split $pair :] layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Apply the patch in its order: disconnect, remove, add, connect
# A planned tree's net is held against repair, so its hold is lifted while a pin joins it.
set counts [dict create disconnect 0 remove_cell 0 remove_net 0 add_net 0 add_cell 0 connect 0 reroute 0]
set added {}
set targets {}
set reroute {}
foreach edit $edits {
  set operation [lindex $edit 0]
  dict incr counts $operation
  switch $operation {
    disconnect {
      lassign $edit - cell pin
      [[$block findInst $cell] findITerm $pin] disconnect
    }
    remove_cell {
      odb::dbInst_destroy [$block findInst [lindex $edit 1]]
    }
    remove_net {
      odb::dbNet_destroy [$block findNet [lindex $edit 1]]
    }
    add_net {
      odb::dbNet_create $block [lindex $edit 1]
    }
    add_cell {
      lassign $edit - cell master x y
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
      dict set targets $cell [list $x $y]
    }
    connect {
      lassign $edit - cell pin name
      set net [$block findNet $name]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [[$block findInst $cell] findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
    reroute {
      lappend reroute [lindex $edit 1]
    }
    default {
      error "eco: unknown edit $operation"
    }
  }
}
puts "eco: patch applied: [join [lmap {name count} $counts {list $name $count}] {, }]"
global_connect

# Legalize the new cells with every other cell locked
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
set largest 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] target_x target_y
  set largest [expr {max($largest, abs($x / double($dbu) - $target_x) + abs($y / double($dbu) - $target_y))}]
}
puts "eco: [llength $added] cells placed, at most [format %.1f $largest] um from their targets"

# Buffer and size the new cells' nets against slew, capacitance and fanout, with every start cell held
# Synthesis leaves the buffers of a wide fanout, such as a mute bit's 24 gates, to layout.
set start_insts [lmap inst [$block getInsts] {expr {[lsearch -exact $added $inst] < 0 ? $inst : [continue]}}]
set held {}
foreach inst $start_insts {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set statuses {}
foreach inst $start_insts {
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
puts "eco: repair of the new nets added [expr {[llength [$block getInsts]] - $before}] cells"
check_placement -verbose

# Route the nets whose pins changed
foreach name $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: [llength $reroute] nets to route again"

# Protect the new wires against antennas, then route in detail
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
lassign [timing_summary "patched database" $::env(STAGE_OUT)_patched.spef] setup_patched hold_patched limits_patched
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_patched_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/eco_patched_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_patched_limits.rpt

# Repair hold and the electrical limits where the patch made them fail, on the new cells and their nets alone
# Every start cell is held, so that no start cell is resized or moved by the repair. Setup was repaired on the
# placed patch already.
set margin $::env(ECO_HOLD_MARGIN)
if {($hold_patched < $margin && $hold_patched < $hold_start) || $limits_patched > $limits_start} {
  set before [llength [$block getInsts]]
  set held {}
  foreach inst $start_insts {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set statuses {}
  foreach inst $start_insts {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $margin
  detailed_placement
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_repair_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  puts "eco: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"
} else {
  puts "eco: no timing repair needed"
}

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
drt::check_drc -output_file $reports/eco_check_drc.rpt

# Save ahead of extraction, which drops the router's patches
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Report the final timing on extracted wires
lassign [timing_summary "final database" $::env(STAGE_OUT).spef] setup_final hold_final limits_final
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
source $::env(FLOW_DIR)/common/clock_report.tcl
report_clock_tree $::env(CLOCK_PORT) $stage_corners $reports/final_clock_tree.txt
report_design_area > $reports/final_area.rpt

set summary [open $reports/final_summary.txt w]
puts $summary "setup_start_ns $setup_start"
puts $summary "hold_start_ns $hold_start"
puts $summary "setup_wns_ns $setup_final"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns $hold_final"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
puts $summary "antenna_violations $antennas"
close $summary
report_design_area

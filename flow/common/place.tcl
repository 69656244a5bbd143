# Placement

source $::env(FLOW_DIR)/common/open.tcl

# Level's own steps ahead of placement
if {[file exists $::env(LEVEL_DIR)/place.tcl]} {
  source $::env(LEVEL_DIR)/place.tcl
}

# Place roughly, then stitch the scan chains by location
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Buffer every port, as sign-off asks, once scan_out leaves its tie cells
# The buffers are held through the timing-driven placement below, so they start at a size that drives
# a port's wire or its logic without the placement's repair rebuffering behind them.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Find each port's buffer
source $::env(FLOW_DIR)/common/port_buffers.tcl
set port_buffers [find_port_buffers]

# Level's own buffers, once the ports have theirs
if {[file exists $::env(LEVEL_DIR)/place_buffers.tcl]} {
  source $::env(LEVEL_DIR)/place_buffers.tcl
}

# Build the level's wide control nets as buffer trees by location
source $::env(FLOW_DIR)/common/fanout_tree.tcl
foreach entry $::env(FANOUT_TREES) {
  lassign [split $entry :] name source
  fanout_tree [fanout_tree_source_net $source] ${name}_tree
}

# Hold the level's own buffers
if {[info exists level_held_cells]} {
  foreach name $level_held_cells {
    [$block findInst $name] setDoNotTouch 1
  }
}

# Hold the trees and the port buffers against repair, then place for timing with the chains and trees in
# The placement's repair takes out buffers that it did not add, port buffers among them, and regrows wide
# nets as chains. The setup repair after the clock tree would size tree buffers down and then buffer
# their nets again for fanout, so the trees stay held to the end.
fanout_tree_hold 1
hold_port_buffers 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Size each port's buffer to its load from beside its pin, then place it there by rows
# The placer pulls a port buffer to its logic, so the pin drove or took a long wire that the other
# level sees as load. Beside the pin, the long wire is this level's own and repair buffers it.
# The buffers are placed by script since, moved onto their pins together, they overlap where
# pins stand closer than a buffer is wide, and the legalizer then moves some far from their pins.
# They stay held through repair, which would otherwise size them up beyond their rows' room.
move_port_buffers_to_pins
estimate_parasitics -placement
hold_port_buffers 0
size_port_buffers
hold_port_buffers 1
estimate_parasitics -placement
repair_design
place_port_buffers
detailed_placement
check_placement -verbose

# Join the supply pins of the buffers that placement added
global_connect

# Report timing and area at the slow corner
set reports $::env(REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_design_area > $reports/place_area.rpt

# Report the worst SRAM read path, which the SRAMs' clock-to-output sets
set memories [get_cells -quiet -filter "is_memory == 1"]
if {[llength $memories] == 0} {
  error "place: no SRAM found for the read path report"
}
report_checks -path_delay max -from $memories -group_path_count 5 -fields {slew capacitance fanout} > $reports/place_sram_read.rpt
set read_path [find_timing_paths -from $memories -path_delay max]

set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ns [sta::worst_slack -max]"
puts $summary "setup_tns_ns [sta::total_negative_slack -max]"
puts $summary "hold_wns_ns [sta::worst_slack -min]"
puts $summary "hold_tns_ns [sta::total_negative_slack -min]"
puts $summary "sram_read_slack_ns [get_property $read_path slack]"
close $summary
report_design_area
report_worst_slack -max
report_worst_slack -min

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v

# Port slacks of the final layout under one set of constraints

# Load one corner
set views [string toupper $::env(CORNER)]
read_liberty $::env(STDCELL_LIB_$views)
foreach lib $::env(MACRO_LIBS_$views) {
  read_liberty $lib
}

# Time the DEF, since the database also keeps the flow's own timing settings, and the chip's timer
# reads the layout without them
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source $::env(WIRE_RC)
read_spef $::env(LAYOUT_SPEF)

# Read the constraints on the tree, after the wires, as sign-off does
set ::clock_tree_built 1
set corner $::env(CORNER)
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
}
puts "constraints: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "constraints: done"

# Time the design first, so that the timer's own notes go to the log, then write what check_setup finds
report_worst_slack -max
report_worst_slack -min
check_setup -verbose > $::env(SETUP_OUT)

# Collect each port's worst setup and hold slack, with and without the credit for a shared clock path
set ports [get_ports -filter "direction == input || direction == output" *]
set slacks {}
foreach crpr {1 0} {
  set sta_crpr_enabled $crpr
  foreach port $ports {
    dict lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
}

# Write one line a port, with its case setting, whether a clock is defined on it, and how many cell
# pins its net reaches, none where the logic behind an unread input was removed
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $::env(SLACKS_OUT) w]
puts $table "port,direction,case,clock,pins,setup_ns,hold_ns,setup_no_crpr_ns,hold_no_crpr_ns"
foreach port $ports {
  set name [get_full_name $port]
  with_output_to_variable text [list report_constant $port]
  set case [expr {[regexp {case=(\S+)} $text -> value] ? $value : ""}]
  set clock [expr {$name in $clock_ports}]
  set net [get_nets -quiet -of_objects $port]
  set pins [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
  puts $table [join [concat [list $name [get_property $port direction] $case $clock $pins] [dict get $slacks $name]] ,]
}
close $table
puts "handoff check: [llength $ports] ports written to $::env(SLACKS_OUT)"

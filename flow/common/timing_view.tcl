# Timing view of one corner

# Load one corner only, since with several loaded every view takes the slow corner's clock-to-output
set corner [string toupper $::env(CORNER)]
read_liberty $::env(STDCELL_LIB_$corner)
foreach lib $::env(MACRO_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# Read the constraints without the input drivers, which the view would count into every arc
# A routed design has its clock tree, whose latency the view carries to the top.
set timing_view 1
set routed [info exists ::env(VIEW_SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: done"
# Time as sign-off does, without the flow's repair margin that the database keeps
source $::env(PNR_VIEW_HOOKS)
source $::env(WIRE_RC)

# Time the extracted wires, or the placement's estimate before routing
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(TOP)_$::env(CORNER) -cell_name $::env(TOP) $::env(VIEW)

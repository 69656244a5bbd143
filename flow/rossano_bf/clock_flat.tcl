# Top clock insertion and skew across both levels

# Read the slow corner and the extracted wires of the final layout
read_liberty $::env(STDCELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: done"
source $::env(WIRE_RC)
source $::env(PNR_HOOKS)
read_spef $::env(VIEW_SPEF)

# Write each sink's arrival, then add each partition's own insertion delay and judge the whole
source $::env(LEVEL_DIR)/clock_sinks.tcl
set sinks $::env(REPORTS)/clock_flat_sinks.csv
write_clock_sinks "" $sinks
if {[catch {exec python3 scripts/top_clock_report.py --sinks $sinks {*}[partition_insertion_source slow] \
    --report $::env(REPORTS)/clock_flat.txt} result]} {
  puts $result
  error "clock flat: insertion or skew over the limit, or the check could not run"
}
puts $result

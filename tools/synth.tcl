# Synthesis of one level

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

# Read the slow corner, cells ahead of macros
read_liberty $::env(STDCELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(STDCELL_LEF) {*}$::env(MACRO_LEFS)
flow_source $::env(WIRE_RC)

# Bar cells that scan, repair and fill bring in later
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW) -per_port
set_port_buffer -none

# Keep every register of the RTL under its own name and polarity, and the cells it places
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Turn register enables into clock gates with a test enable
if {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING)} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL)
}

# Read the RTL
set options {}
foreach dir $::env(RTL_INCLUDES) {
  lappend options -include $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend options -define $define
}
set_reset_inputs $::env(RESET_PORT)
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)

# Read the flow constraints
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write reports and the netlist
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_delay max -group_path_count 20 > $reports/synth_setup.txt
write_register_record $out/registers.txt
write_netlist $::env(NETLIST)

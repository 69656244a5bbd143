# Clock arrival at the registers for the hand-off constraints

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

# Read the committed constraints on the tree, after the wires, as sign-off does
set ::clock_tree_built 1
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: done"

# Arrival of the clock's rising edge at a pin, early and late
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Take the registers that mean_clock_arrival averages: rising edge, no macro, no clock gate
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set times [rise_arrival $pin]
  if {$times eq {}} {
    continue
  }
  dict set registers [get_full_name $pin] $times
}
set count [dict size $registers]
if {$count == 0} {
  error "handoff arrival: clk reaches no register"
}

# Mean early and late arrival, and their midpoint against the committed constraints' own mean
set early 0.0
set late 0.0
dict for {name times} $registers {
  set early [expr {$early + [lindex $times 0]}]
  set late [expr {$late + [lindex $times 1]}]
}
set early [expr {$early / $count}]
set late [expr {$late / $count}]
set mean [mean_clock_arrival clk]
if {abs(($early + $late) / 2 - $mean) > 0.0005} {
  error "handoff arrival: midpoint [expr {($early + $late) / 2}] ns of $count registers differs from mean_clock_arrival $mean ns"
}
puts "handoff arrival: $::env(CORNER) $count registers, early $early ns, late $late ns, mean $mean ns"

# Take the register that the committed constraints count their budgets from, the one nearest the mean
# Its own early and late arrivals, not the means, give the budgets that sign-off reads.
set reference [get_full_name [lindex [at_mean_arrival clk] end]]
if {![dict exists $registers $reference]} {
  error "handoff arrival: the budgets' reference $reference is none of the registers averaged"
}
lassign [dict get $registers $reference] reference_early reference_late
puts "handoff arrival: reference $reference, early $reference_early ns, late $reference_late ns"

# Registers at the far end of every data port's paths, for the record, without the clock, reset and
# test control ports, whose paths reach nearly every register
set budgeted {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $::env(ARRIVAL_SKIP)} {
    lappend budgeted $port
  }
}
set ends {}
foreach path [find_timing_paths -from $budgeted -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path endpoint_clock_pin]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path startpoint]]
}
set port_times {}
foreach name [lsort -unique $ends] {
  if {[dict exists $registers $name]} {
    lassign [dict get $registers $name] port_early port_late
    lappend port_times [expr {($port_early + $port_late) / 2}]
  }
}
if {![llength $port_times]} {
  error "handoff arrival: no port path ends at a register"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
puts "handoff arrival: [llength $port_times] port registers, mean $port_mean ns"

# Write the corner's line
set table [open $::env(ARRIVAL_OUT) w]
puts $table "corner,registers,early_ns,late_ns,mean_ns,reference,reference_early_ns,reference_late_ns,port_registers,port_mean_ns,port_min_ns,port_max_ns"
puts $table [format "%s,%d,%.6f,%.6f,%.6f,%s,%.6f,%.6f,%d,%.6f,%.6f,%.6f" $::env(CORNER) $count $early $late $mean \
  $reference $reference_early $reference_late \
  [llength $port_times] $port_mean [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times]]
close $table

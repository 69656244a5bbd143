# Partition boundary conditions seen from the top

# Load the slow corner with the top's extraction at that corner
read_liberty $::env(STDCELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_NETLIST)
link_design $::env(TOP)
set ::clock_tree_built 1
puts "constraints: reading $::env(BOUNDARY_SDC)"
read_sdc $::env(BOUNDARY_SDC)
puts "constraints: done"
read_spef $::env(BOUNDARY_SPEF)
report_parasitic_annotation

# Write the load on each partition output and the transition at each partition input
set table [open $::env(BOUNDARY_TABLE) w]
puts $table "instance,pin,direction,load_pf,wire_pf,transition_ns,driver,driver_cell"
set partitions [get_cells -filter "ref_name == $::env(PARTITION_MASTER)"]
set count 0
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }

    # Read the net's pin and wire capacitance from its report
    with_output_to_variable text { report_net -digits 5 [get_full_name $net] }
    if {![regexp {Pin capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> pin_low pin_high] || \
        ![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> wire_low wire_high]} {
      error "boundary: no capacitance in the report of [get_full_name $net]"
    }
    set direction [get_property $pin direction]
    set pin_cap [expr {$pin_high eq "" ? $pin_low : $pin_high}]
    set wire_cap [expr {$wire_high eq "" ? $wire_low : $wire_high}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver port
    set driver_cell port
    if {[llength $drivers]} {
      set driver [get_full_name [lindex $drivers 0]]
      set driver_cell [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    }

    # Count an output's load from its receivers alone, since the view gives the pin the partition's own wire
    if {$direction eq "output"} {
      set receivers 0.0
      set loads [lindex [regexp -inline {Load pins\n(.*)} $text] 1]
      foreach line [split $loads \n] {
        if {[regexp {\s([0-9.]+)(?:-([0-9.]+))?\s*$} $line -> low high]} {
          set receivers [expr {$receivers + ($high eq "" ? $low : $high)}]
        }
      }
      set load [expr {$receivers + $wire_cap}]
    } else {
      set load [expr {$pin_cap + $wire_cap}]
    }
    puts $table [format "%s,%s,%s,%.5f,%.5f,%.4f,%s,%s" [get_full_name $partition] [get_property $pin lib_pin_name] \
      $direction $load $wire_cap [get_property $pin slew_max] $driver $driver_cell]
    incr count
  }
}
close $table
puts "boundary: $count partition pins written to $::env(BOUNDARY_TABLE)"

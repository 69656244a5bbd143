# Hand-off netlist, extraction, constraints and timing view read back

# Load one corner, and either the block's own libraries or its timing view in their place
set views [string toupper $::env(CORNER)]
set view [info exists ::env(READBACK_VIEW)]
read_liberty $::env(STDCELL_LIB_$views)
if {$view} {
  puts "readback: reading $::env(READBACK_VIEW)"
  read_liberty $::env(READBACK_VIEW)
  puts "readback: done"
} else {
  foreach lib $::env(MACRO_LIBS_$views) {
    read_liberty $lib
  }
}

# Give every cell its abstract, the view its hand-off abstract
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
set lefs $::env(MACRO_LEFS)
if {$view} {
  set lefs $::env(READBACK_LEF)
}
foreach lef $lefs {
  read_lef $lef
}

# Link the netlist, or the wrapper that holds the view
puts "readback: reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
puts "readback: done"
source $::env(WIRE_RC)

# Annotate the extraction
if {!$view} {
  puts "readback: reading $::env(READBACK_SPEF)"
  read_spef $::env(READBACK_SPEF)
  puts "readback: done"
}

# Read the hand-off constraints at this corner, as chip integration would
set corner $::env(CORNER)
puts "readback: reading $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "readback: done"

# Time the design, with the worst paths in the log
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
set table [open $::env(READBACK_OUT) w]
puts $table "kind,name,value"
puts $table "instances,,[llength [get_cells *]]"
puts $table "ports,,[llength [get_ports *]]"
puts $table "nets,,[llength [get_nets *]]"
puts $table "setup_ns,,[sta::worst_slack -max]"
puts $table "hold_ns,,[sta::worst_slack -min]"

# Count the drivers that the extraction leaves without parasitics, and those among them whose net has
# no load, such as the unused pass outputs of the western partitions
if {$view} {
  puts $table "view_pins,,[llength [get_pins u_view/*]]"
} else {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "readback: the annotation report gives no count of drivers"
  }
  set unloaded 0
  set listing [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $text] 1]
  foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    set ends 1
    if {[llength $net]} {
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$ends < 2} {
      incr unloaded
    }
  }
  puts "readback: $unannotated drivers unannotated, $unloaded of them without a load, $partial partly annotated"
  puts $table "unannotated,,$unannotated"
  puts $table "unloaded,,$unloaded"
  puts $table "partial,,$partial"
}

# Write each data port's worst setup and hold slack, and whether a path delay exception bounds its
# worst path, which a timing view can't carry over exactly
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set bounded 0
  foreach end [find_timing_paths $side $port -path_delay max] {
    set bounded [$end is_path_delay]
  }
  puts $table "port,$name,[get_property $port slack_max] [get_property $port slack_min] $bounded"
}
close $table
puts "readback: timing of $::env(READBACK_TOP) at the $::env(CORNER) corner written to $::env(READBACK_OUT)"

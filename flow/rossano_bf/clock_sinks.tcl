# Clock arrivals at the top's sinks

# Arrival of the clock's rising edge at a pin in one scene, or the only one, midway between early and late
proc clock_arrival {pin scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Write the arrival and slew at every register, SRAM and partition clock pin
# Clock gates are no sinks. A partition's pin stands for its registers, whose own insertion delay
# scripts/top_clock_report.py adds from the partition's timing view.
proc write_clock_sinks {scene file} {
  set partitions [get_cells -filter "ref_name == $::env(PARTITION_MASTER)"]
  set pins [get_pins -of_objects $partitions -filter "direction == input && is_clock == 1"]
  if {[llength $pins] != [llength $partitions]} {
    error "clock sinks: [llength $partitions] partitions but [llength $pins] partition clock pins"
  }
  set table [open $file w]
  puts $table "kind,name,arrival_ns,slew_ns"
  set count 0
  foreach pin [concat $pins [all_registers -clock_pins -edge_triggered]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] eq $::env(PARTITION_MASTER)} {
      if {[incr count] > [llength $pins]} {
        continue
      }
      set kind partition
    } elseif {[get_property $cell is_memory]} {
      set kind sram
    } else {
      set kind register
    }
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      continue
    }
    puts $table [format "%s,%s,%.4f,%.4f" $kind [get_full_name $pin] $arrival [get_property $pin slew_max]]
  }
  close $table
  puts "clock sinks: arrivals at $scene written to $file"
}

# Options that give scripts/top_clock_report.py the partition's own insertion delay
# Its own clock tree report wins, and its timing view stands in while it has none.
proc partition_insertion_source {scene} {
  if {[file exists $::env(PARTITION_CLOCK_REPORT)]} {
    return [list --partition-report $::env(PARTITION_CLOCK_REPORT) --corner $scene]
  }
  return [list --partition-lib [lindex $::env(BLOCK_LIBS_[string toupper $scene]) 0]]
}

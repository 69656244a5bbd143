# Flat timing across the top and its partitions

# Load one corner only, since several in one session mix their clock latencies
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top's netlist with the partition's as one hierarchy
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design $::env(TOP)

# Read the mode's constraints with the built clock tree
set ::clock_tree_built 1
puts "constraints: reading $::env(MODE_SDC)"
read_sdc $::env(MODE_SDC)
puts "constraints: done"

# Read each level's extracted wires, the partition's once for each copy
read_spef $::env(TOP_SPEF)
set partitions $::env(PARTITION_INSTANCES)
foreach instance $partitions {
  read_spef -path $instance $::env(PARTITION_SPEF)
}
report_parasitic_annotation

# Open the report
set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $::report $line
  puts "flat timing: $line"
}
say "corner $corner mode $mode"

# Totals of the whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
say [format "summary setup_wns_ns %.4f setup_tns_ns %.4f setup_failing %d hold_wns_ns %.4f hold_tns_ns %.4f hold_failing %d" \
  $setup $setup_total [sta::endpoint_violation_count max] $hold $hold_total [sta::endpoint_violation_count min]]

# Slack and slew through each partition's bus and test pins
# A segment is named by the partition pins that its paths pass, so the figures hold for the
# partials, the broadcasts and both pass stations of every copy.
set buses {partial_out partial_pass_in partial_pass_out broadcast_in broadcast_pass_in broadcast_pass_out
  scan_in scan_out scan_en test_mode rst_n}
foreach instance $partitions {
  foreach bus $buses {
    set pins [get_pins -quiet $instance/$bus*]
    if {[llength $pins] == 0} {
      say "segment $instance/$bus pins 0"
      continue
    }
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend figures none
      } else {
        lappend figures [format "%.4f" [get_property [lindex $paths 0] slack]]
      }
    }
    set slew 0.0
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          continue
        }
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
    }
    say [format "segment %s/%s pins %d setup_ns %s hold_ns %s slew_ns %.4f" $instance $bus [llength $pins] \
      {*}$figures $slew]
  }
}

# Read paths of every SRAM of both levels
foreach memory [get_cells -hierarchical -filter "is_memory == 1"] {
  set pins [get_pins -of_objects $memory -filter "direction == output"]
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  set figure [expr {[llength $paths] ? [format "%.4f" [get_property [lindex $paths 0] slack]] : "none"}]
  say "sram [get_full_name $memory] read_setup_ns $figure"
}

# Clock arrival at every register and SRAM of both levels
# An arrival is the midpoint of the early and late arrival, derates included. Clock gates are no sinks.
set sinks [open $::env(FLAT_SINKS) w]
puts $sinks "kind,name,arrival_ns,slew_ns"
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set kind [expr {[get_property $cell is_memory] ? "sram" : "register"}]
  puts $sinks [format "%s,%s,%.4f,%.4f" $kind [get_full_name $pin] [expr {($early + $late) / 2.0}] \
    [get_property $pin slew_max]]
  incr count
}
close $sinks
say "clock sinks $count"

# Worst paths for the record
foreach delay {max min} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  puts $report "paths $delay"
  puts $report $text
}
say "end"
close $report

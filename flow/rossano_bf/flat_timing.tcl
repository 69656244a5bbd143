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

# Read each level's extracted wires for this corner, the partition's once for each copy
set partitions $::env(PARTITION_INSTANCES)
set files [dict create top $::env(TOP_SPEF)]
foreach instance $partitions {
  dict set files $instance $::env(PARTITION_SPEF)
}
dict for {scope file} $files {
  if {$scope eq "top"} {
    read_spef $file
  } else {
    read_spef -path $scope $file
  }
  report_parasitic_annotation
}

# Open the report
set report [open $::env(FLAT_REPORT) w]
proc say {line} {
  puts $::report $line
  puts "flat timing: $line"
}
say "corner $corner mode $mode"
say "netlist top $::env(TOP_NETLIST)"
say "netlist partition $::env(PARTITION_NETLIST)"

# Count the drivers left without wires, by the level that holds them
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counts [dict create]
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> total]} {
    set kind unannotated
    dict set counts all unannotated $total
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> total]} {
    set kind partial
    dict set counts all partial $total
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    set scope [lindex [split $pin /] 0]
    if {$scope ni $partitions} {
      set scope top
    }
    dict incr counts $scope.$kind
  }
}
if {![dict exists $counts all unannotated] || ![dict exists $counts all partial]} {
  error "flat timing: the annotation report was not understood"
}
dict for {scope file} $files {
  set unannotated [expr {[dict exists $counts $scope.unannotated] ? [dict get $counts $scope.unannotated] : 0}]
  set partial [expr {[dict exists $counts $scope.partial] ? [dict get $counts $scope.partial] : 0}]
  say "parasitics $scope $file unannotated $unannotated partial $partial"
}
say "parasitics all unannotated [dict get $counts all unannotated] partial [dict get $counts all partial]"

# Totals of the whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
say [format "summary setup_wns_ns %.4f setup_tns_ns %.4f setup_failing %d hold_wns_ns %.4f hold_tns_ns %.4f hold_failing %d" \
  $setup $setup_total [sta::endpoint_violation_count max] $hold $hold_total [sta::endpoint_violation_count min]]

# Slack and slew at the pins that receive each partition's bus and test pins
# A pin is live unless its driver is held constant or nothing beyond the boundary loads it. The
# receivers of an input lie inside the partition, those of an output outside it. Antenna diodes
# count as receivers, since they see the same wire.
set buses {partial_out partial_pass_in partial_pass_out broadcast_in broadcast_pass_in broadcast_pass_out
  scan_in scan_out scan_en test_mode rst_n}
foreach instance $partitions {
  foreach bus $buses {
    set pins [get_pins -quiet $instance/$bus*]
    set live 0
    set constant 0
    set receivers {}
    foreach pin $pins {
      set inward [expr {[get_property $pin direction] eq "input"}]
      set held 0
      set loads {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set leaf [$iterator next]
        set inside [string match $instance/* [get_full_name $leaf]]
        if {[get_property $leaf direction] eq "output"} {
          set held [expr {[sta::pin_sim_logic_value $leaf] in {0 1}}]
        } elseif {$inside == $inward} {
          lappend loads $leaf
        }
      }
      $iterator finish
      if {$held} {
        incr constant
      } elseif {[llength $loads]} {
        incr live
        lappend receivers {*}$loads
      }
    }
    set figures {}
    foreach delay {max min} {
      set paths {}
      if {[llength $receivers]} {
        set paths [find_timing_paths -through $receivers -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths]} {
        lappend figures [format "%.4f" [get_property [lindex $paths 0] slack]]
      } else {
        lappend figures none
      }
    }
    set slew none
    foreach leaf $receivers {
      set value [get_property $leaf slew_max]
      if {$value ne "" && ($slew eq "none" || $value > $slew)} {
        set slew $value
      }
    }
    if {$slew ne "none"} {
      set slew [format "%.4f" $slew]
    }
    say [format "segment %s/%s pins %d live %d constant %d setup_ns %s hold_ns %s slew_ns %s" \
      $instance $bus [llength $pins] $live $constant {*}$figures $slew]
  }
}

# Read paths of every SRAM of both levels
foreach memory [get_cells -hierarchical -filter "is_memory == 1"] {
  set pins [get_pins -of_objects $memory -filter "direction == output"]
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  set figure none
  if {[llength $paths]} {
    set figure [format "%.4f" [get_property [lindex $paths 0] slack]]
  }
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

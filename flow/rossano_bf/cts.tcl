# Top clock tree: trunk, partition taps and the strip's tree

source $::env(LEVEL_DIR)/clock_sinks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet $::env(CLOCK_PORT)]

# Find the partitions, the west margin, the horizontal channel and the strip by query
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "clock tree: [llength $partitions] partitions, not 2x2"
}
set west [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
set strip_x [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] xMax }]]
set channel_low [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
set channel_high [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set margin_x [expr {$west / 2}]
set channel_y [expr {($channel_low + $channel_high) / 2}]
puts "clock tree: west margin at x = [expr {$margin_x / double($dbu)}] um, channel at y = [expr {$channel_y / double($dbu)}] um"

# Put a cell centred on a point, on the nearest row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
proc clock_cell {name master_name x y input} {
  global block row_height site_width row_origin
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {$x - [$master getWidth] / 2}]
  set left [expr {$left - $left % $site_width}]
  set bottom [expr {$row_origin + round(double($y - $row_origin - $row_height / 2) / $row_height) * $row_height}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# Take every sink off the port's net
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $sinks] sinks taken off $::env(CLOCK_PORT)"

# Run the trunk up the west margin
set pitch [expr {round($::env(TRUNK_PITCH) * $dbu)}]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set start_y [expr {[$port_box yMax] + $row_height}]
set steps [expr {int(ceil(double($channel_y - $start_y) / $pitch))}]
set net $clock_net
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set y [expr {$start_y + ($channel_y - $start_y) * $step / $steps}]
  set net [clock_cell clock_trunk_[llength $trunk] $::env(TRUNK_BUFFER) $margin_x $y $net]
  lappend trunk [list $margin_x $net]
}

# Run it east along the channel to the strip, past the lane at the strip's edge
set strip_root_x [expr {$strip_x + round(($::env(STRIP_EDGE_LANE) + 10) * $dbu)}]
set steps [expr {int(ceil(double($strip_root_x - $margin_x) / $pitch))}]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$margin_x + ($strip_root_x - $margin_x) * $step / $steps}]
  set net [clock_cell clock_trunk_[llength $trunk] $::env(TRUNK_BUFFER) $x $channel_y $net]
  lappend trunk [list $x $net]
}
set strip_net $net
set strip_root [$block findInst clock_trunk_[expr {[llength $trunk] - 1}]]
puts "clock tree: trunk of [llength $trunk] $::env(TRUNK_BUFFER) from the port to the strip"

# Tap each partition's clock pin from the trunk net that passes it
set taps {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  set feed $clock_net
  foreach point $trunk {
    lassign $point x net
    if {$x <= $pin_x} {
      set feed $net
    }
  }
  set tap [clock_cell clock_tap_[$inst getName] $::env(TAP_BUFFER) $pin_x $channel_y $feed]
  $iterm connect $tap
  lappend taps $tap
}

# Hang the strip's large clock gates on the trunk's end, and its SRAMs and other registers on a buffer each
# A large gate drives more registers than one cluster, and starts its tree where the registers' own
# tree starts. Each of these branches can then be delayed alone to meet the others. A small gate is a
# leaf of the registers' tree, and gets a buffer of its own only where its registers' edges need one.
set registers_net [clock_cell clock_strip_registers $::env(TRUNK_BUFFER) $strip_root_x $channel_y $strip_net]
set memories_net [clock_cell clock_strip_memories $::env(TRUNK_BUFFER) $strip_root_x $channel_y $strip_net]
set stations_net [clock_cell clock_strip_stations $::env(TRUNK_BUFFER) $strip_root_x $channel_y $strip_net]
# Bus stations get a branch of their own, so that the stations of the north and south rows share one
# short tree at the channel and meet the partitions' registers at one arrival.
proc bus_station {name} {
  foreach pattern $::env(STATION_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set gates {}
set small_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(CLOCK_GATE_CELL) && [[[$inst findITerm GCLK] getNet] getITermCount] > $::env(CTS_CLUSTER_SIZE) + 1} {
    $iterm connect $strip_net
    lappend gates $inst
  } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
    $iterm connect $registers_net
    lappend small_gates $inst
  } elseif {[[$inst getMaster] isBlock] && $master ne $::env(PARTITION_MASTER)} {
    $iterm connect $memories_net
  } elseif {[bus_station [$inst getName]]} {
    $iterm connect $stations_net
  } elseif {$master ne $::env(PARTITION_MASTER)} {
    $iterm connect $registers_net
  }
}
puts "clock tree: [llength $taps] partition taps, [llength $gates] large clock gates, [expr {[$memories_net getITermCount] - 1}] SRAMs,\
  [expr {[$stations_net getITermCount] - 1}] bus station registers and [expr {[$registers_net getITermCount] - 1}] registers and small gates in the strip"

# Legalize the trunk and taps, and keep them where they stand
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|strip)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the trees: the large gates' feed, the strip's registers and each large gate's registers
set gated [lmap inst $gates { [$inst findITerm GCLK] getNet }]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat [list $strip_net $registers_net $memories_net $stations_net] $gated] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}$::clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer a small gate's registers where their clock edges come slower than the aim
# The buffer stands amid the registers, so the gate drives one short load and the buffer the rest.
set buffered 0
foreach inst $small_gates {
  set net [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
  if {$slew <= $::env(CLOCK_SLEW_AIM)} {
    continue
  }
  set points [lmap pin $loads { [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox] xMin }]
  set x [expr {[tcl::mathop::+ {*}$points] / double([llength $points]) / $dbu}]
  set points [lmap pin $loads { [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox] yMin }]
  set y [expr {[tcl::mathop::+ {*}$points] / double([llength $points]) / $dbu}]
  insert_buffer -buffer_cell $::env(TAP_BUFFER) -net $net -location [list $x $y] \
    -buffer_name clock_gate_buffer -net_name clock_gate_net
  incr buffered
}
estimate_parasitics -placement
puts "clock tree: $buffered of [llength $small_gates] small gates buffered for their registers' edges"

# Registers that a clock net reaches through the tree's buffers and inverters and the small gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell name] eq $::env(CLOCK_GATE_CELL)} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } else {
      lappend leaves [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $leaves
}

# Branches: each partition, each large clock gate, the SRAMs and the strip's other registers, by their root pin
# A partition's registers are its pin's arrival plus its own mean insertion delay.
set scene [lindex $::env(REPAIR_CORNERS) 0]
set insertion [partition_insertion_source $scene]
set roots [dict create]
set means [dict create]
foreach inst $partitions {
  set pin [get_pins [$inst getName]/$::env(CLOCK_PORT)]
  set own [exec python3 scripts/top_clock_report.py {*}$insertion --slew [get_property $pin slew_max]]
  dict set roots [$inst getName] $pin
  dict set means [$inst getName] [expr {[clock_arrival $pin $scene] + [lindex $own 1]}]
}
foreach {branch root net} [concat [list registers [get_pins clock_strip_registers/A] $registers_net] \
    [list memories [get_pins clock_strip_memories/A] $memories_net] \
    [list stations [get_pins clock_strip_stations/A] $stations_net] \
    {*}[lmap inst $gates { list [$inst getName] [get_pins [$inst getName]/CLK] [[$inst findITerm GCLK] getNet] }]] {
  set arrivals [lmap pin [clock_leaves $net] { clock_arrival $pin $scene }]
  dict set roots $branch $root
  dict set means $branch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set target [tcl::mathfunc::max {*}[dict values [dict remove $means memories stations]]]
set leads [dict create memories $::env(SRAM_CLOCK_LEAD) stations $::env(STATION_CLOCK_LEAD)]
set targets [dict map {branch mean} $means { expr {$target - ([dict exists $leads $branch] ? [dict get $leads $branch] : 0.0)} }]
dict for {branch mean} $means {
  puts [format "clock tree: %s at %.3f ns mean, %.3f ns before its aim" $branch $mean [expr {[dict get $targets $branch] - $mean}]]
}

# Delay each early branch by buffers ahead of its root, as many as bring it nearest its aim
# One buffer is tried first, on the earliest branch, for the delay that each adds, and taken out
# again if that branch is nearer its aim without it.
proc delay_branch {root count} {
  global block dbu
  set driver [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == output"]
  set box [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getBBox]
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set location [list [expr {[$box xMin] / double($dbu) + 5.0 * $index}] [expr {[$box yMin] / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins $root -location $location \
      -buffer_name clock_balance -net_name clock_balance_net]
    set root [get_pins [get_full_name $buffer]/A]
    lappend added [get_full_name $buffer]
  }
  return $added
}
set earliest [lindex [lsort -real -stride 2 -index 1 [dict remove $means memories stations]] 0]
set before [clock_arrival [dict get $roots $earliest] $scene]
set trial [delay_branch [dict get $roots $earliest] 1]
estimate_parasitics -placement
set step [expr {[clock_arrival [dict get $roots $earliest] $scene] - $before}]
if {$step <= 0} {
  error "clock tree: a $::env(BALANCE_BUFFER) ahead of $earliest delays it by $step ns"
}
set added 0
dict for {branch mean} $means {
  set count [expr {int(round(([dict get $targets $branch] - $mean) / $step))}]
  if {$branch eq $earliest && $count == 0} {
    remove_buffers $trial
  } elseif {$branch eq $earliest} {
    delay_branch [dict get $roots $branch] [expr {$count - 1}]
  } elseif {$count > 0} {
    delay_branch [dict get $roots $branch] $count
  }
  incr added [expr {max($count, 0)}]
}
puts [format "clock tree: %d %s added, %.3f ns each" $added $::env(BALANCE_BUFFER) $step]
detailed_placement

# Keep the trunk, taps and balance and gate buffers from repair
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|tap|strip|balance|gate_buffer)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Write every sink's arrival, and the flat figures across both levels
estimate_parasitics -placement
write_clock_sinks $scene $::env(REPORTS)/cts_clock_sinks.csv
catch {exec python3 scripts/top_clock_report.py --sinks $::env(REPORTS)/cts_clock_sinks.csv {*}$insertion \
  --report $::env(REPORTS)/cts_clock_flat.txt} flat
puts $flat

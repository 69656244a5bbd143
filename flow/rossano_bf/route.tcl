# Top antenna diodes at the partitions' edges

# Put a diode beside each partition input pin, and beside each gate that a partition output drives
# The router's own antenna repair missed a partition's gate on a long top wire that sign-off then
# found, so the partitions' edges get diodes of their own before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode antenna_partition_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # A planned tree's net is held against repair, and takes its diode all the same
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  incr diodes
}

# Find the strip's edge
# An input's diode stands just outside the partition's edge at its pin, east of the lane at the strip.
set dbu [$block getDbUnitsPerMicron]
set edge [expr {round($::env(MACRO_HALO) * $dbu)}]
set lane [expr {round($::env(STRIP_EDGE_LANE) * $dbu)}]
set strip_x 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set strip_x [expr {max($strip_x, [[$part getBBox] xMax])}]
  }
}

# Add the diodes
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set part_box [$part getBBox]
      if {$x >= [$part_box xMax] - $edge} {
        set x [expr {[$part_box xMax] + ([$part_box xMax] == $strip_x ? $lane : $edge)}]
      } elseif {$x <= [$part_box xMin] + $edge} {
        set x [expr {[$part_box xMin] - $edge - [$diode getWidth]}]
      } elseif {$y <= [$part_box yMin] + $edge} {
        set y [expr {[$part_box yMin] - $edge - [$diode getHeight]}]
      } else {
        set y [expr {[$part_box yMax] + $edge}]
      }
      add_diode $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
        add_diode $net {*}[$inst getLocation]
      }
    }
  }
}
puts "route: $diodes antenna diodes beside the partitions' inputs and the gates that they drive"

# Legalize the diodes and join their supplies
detailed_placement
check_placement -verbose
global_connect

# Top placement regions

# Find the strip, its SRAM stack and the horizontal channel by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_x 0
set rows {}
set north_sram ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set strip_x [expr {max($strip_x, [$box xMax])}]
    lappend rows [$box yMin] [$box yMax]
  } elseif {[[$inst getMaster] isBlock] && ($north_sram eq "" || [$box yMax] > [[$north_sram getBBox] yMax])} {
    set north_sram $inst
  }
}
set rows [lsort -integer -unique $rows]
if {[llength $rows] != 4 || $north_sram eq ""} {
  error "place: the floorplan has no 2x2 partitions or no SRAM"
}
set centre [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Region boxes: the free column beside the north SRAM, and a band on the centre line in the strip's west half
set sram_box [$north_sram getBBox]
set band [expr {round($::env(CENTRE_BAND) * $dbu / 2)}]
set boxes [dict create \
  north [list [expr {$strip_x + $halo}] [$sram_box yMin] [expr {[$sram_box xMin] - $halo}] [$core yMax]] \
  centre [list $strip_x [expr {$centre - $band}] [expr {($strip_x + [$core xMax]) / 2}] [expr {$centre + $band}]]]

# Hold each register group to its region
foreach item $::env(PLACE_REGIONS) {
  lassign [split $item :] name where patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $boxes $where]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern [split $patterns ,] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "place: region $name holds no instance of $patterns"
  }
  puts "place: region $name ($where, [lmap value [dict get $boxes $where] { expr {$value / double($dbu)} }]) holds $count instances"
}

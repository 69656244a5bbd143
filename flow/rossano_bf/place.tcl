# Top placement regions and station padding

# Find the strip and its SRAM stack by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_x 0
set north_sram ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set strip_x [expr {max($strip_x, [$box xMax])}]
  } elseif {[[$inst getMaster] isBlock] && ($north_sram eq "" || [$box yMax] > [[$north_sram getBBox] yMax])} {
    set north_sram $inst
  }
}
if {$strip_x == 0 || $north_sram eq ""} {
  error "place: the floorplan has no partition or no SRAM"
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Region box: the free column beside the north SRAM
set sram_box [$north_sram getBBox]
set boxes [dict create \
  north [list [expr {$strip_x + $halo}] [$sram_box yMin] [expr {[$sram_box xMin] - $halo}] [$core yMax]]]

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

# Hold each SRAM's registers in a band under its pins
# The read path holds only about 1.3 ns beside the SRAM's clock-to-output, so the registers that take
# its data, with the hold mux of up to two gates ahead of them, stand beside its pins. So do the
# registers of its address, data and controls, whose wires would otherwise reach the pins with slow
# edges. The long ways then lie between registers, with a whole cycle each.
proc read_cells {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend cells $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set behind [read_cells [$output getNet] [expr {$depth - 1}]]
        if {[llength $behind] > 0} {
          lappend cells $inst {*}$behind
        }
      }
    }
  }
  return $cells
}
proc write_cells {net depth} {
  set cells {}
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![$driver isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      lappend cells $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set ahead [write_cells [$input getNet] [expr {$depth - 1}]]
        if {[llength $ahead] > 0} {
          lappend cells $inst {*}$ahead
        }
      }
    }
  }
  return $cells
}
set gap [expr {round($::env(MACRO_HALO_PINS) * $dbu)}]
set depth [expr {round($::env(SRAM_BAND) * $dbu)}]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq $::env(PARTITION_MASTER)} {
    continue
  }
  set readers {}
  set writers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend readers {*}[read_cells [$iterm getNet] 2]
    } elseif {[$iterm isInputSignal]} {
      lappend writers {*}[write_cells [$iterm getNet] 2]
    }
  }
  set readers [lsort -unique $readers]
  if {[llength $readers] == 0} {
    error "place: no register takes the read data of [$sram getName]"
  }
  set writers [lsort -unique $writers]
  set box [$sram getBBox]
  set name sram_[string map {. _} [$sram getName]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - $gap - $depth}] [$box xMax] [expr {[$box yMin] - $gap}]
  set group [odb::dbGroup_create $region $name]
  foreach cell [lsort -unique [concat $readers $writers]] {
    if {[$cell getGroup] eq "NULL"} {
      $group addInst $cell
    }
  }
  puts "place: region $name holds [llength $readers] read and [llength $writers] write cells under the pins of [$sram getName]"
}

# Find the stations' flops
set stations {}
foreach inst [$block getInsts] {
  foreach pattern $::env(STATIONS) {
    if {[string match $pattern [$inst getName]]} {
      lappend stations $inst
      break
    }
  }
}
if {[llength $stations] == 0} {
  error "place: no station matches $::env(STATIONS)"
}

# Give each station the east partition whose bus pins it joins, or that of the station it joins
# Only the data pins count, since clock, reset and scan enable join every station.
set partition_of [dict create]
foreach round {1 2 3} {
  foreach inst $stations {
    if {[dict exists $partition_of [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact {D Q} [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {[[$neighbour getMaster] getName] eq $::env(PARTITION_MASTER) && [[$neighbour getBBox] xMax] == $strip_x} {
          dict set partition_of [$inst getName] [$neighbour getName]
        } elseif {[dict exists $partition_of [$neighbour getName]]} {
          dict set partition_of [$inst getName] [dict get $partition_of [$neighbour getName]]
        }
      }
    }
  }
}

# Hold each row's stations in a band of the strip from its bus pins to the centre line
# The band starts east of the lane at the strip's edge and is STATION_DEPTH um wide.
set lane [expr {round($::env(STRIP_EDGE_LANE) * $dbu)}]
set width [expr {round($::env(STATION_DEPTH) * $dbu)}]
set reach [expr {round($::env(STATION_REACH) * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set rows [lsort -integer -unique $rows]
set centre [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
foreach name [lsort -unique [dict values $partition_of]] {
  set part [$block findInst $name]
  set pins {}
  foreach iterm [$part getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getBBox] xMax] == $strip_x} {
      lappend pins [[$iterm getBBox] yMin]
    }
  }
  if {[[$part getBBox] yMin] > $centre} {
    set box [list [expr {$strip_x + $lane}] $centre [expr {$strip_x + $lane + $width}] \
      [expr {[tcl::mathfunc::max {*}$pins] + $reach}]]
  } else {
    set box [list [expr {$strip_x + $lane}] [expr {[tcl::mathfunc::min {*}$pins] - $reach}] \
      [expr {$strip_x + $lane + $width}] $centre]
  }
  set region [odb::dbRegion_create $block stations_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region stations_$name]
  set count 0
  dict for {station owner} $partition_of {
    set inst [$block findInst $station]
    if {$owner eq $name && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr count
    }
  }
  puts "place: region stations_$name ([lmap value $box { expr {$value / double($dbu)} }]) holds $count station flops"
}
if {[dict size $partition_of] != [llength $stations]} {
  error "place: [expr {[llength $stations] - [dict size $partition_of]}] station flops join no east partition"
}

# Pad the stations' flops
set_placement_padding -instances [get_cells [lmap inst $stations { $inst getName }]] \
  -left $::env(STATION_PADDING) -right $::env(STATION_PADDING)
puts "place: $::env(STATION_PADDING) free sites on each side of [llength $stations] station flops"

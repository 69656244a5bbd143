# Port buffers beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read each size's max_capacitance from the slow Liberty, scaled by the load share
set liberty_file [open $::env(STDCELL_LIB_SLOW)]
set liberty_text [read $liberty_file]
close $liberty_file
set port_buffer_sizes {}
foreach name $::env(PORT_BUFFER_SIZES) {
  set start [string first "cell (\"$name\")" $liberty_text]
  if {$start < 0} {
    set start [string first "cell ($name)" $liberty_text]
  }
  set end [string first "cell (" $liberty_text [expr {$start + 1}]]
  if {$start < 0 || ![regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} \
        [string range $liberty_text $start [expr {$end < 0 ? "end" : $end - 1}]] -> max_cap]} {
    error "port buffers: no max_capacitance for $name in $::env(STDCELL_LIB_SLOW)"
  }
  lappend port_buffer_sizes [list $name [expr {$max_cap * $::env(PORT_BUFFER_LOAD_SHARE)}]]
}
unset liberty_text
set port_buffer_sizes [lsort -real -index 1 $port_buffer_sizes]

# Find each port's buffer, the one cell on the port's net
proc find_port_buffers {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $::env(CLOCK_PORT)} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      lappend found [list $bterm [$inst getName]]
    }
  }
  return $found
}

# Hold or free the port buffers, and hold their port nets throughout
# Repair would otherwise put its own cells on the port's side of the buffer, which then no longer
# stands at the pin.
proc hold_port_buffers {hold} {
  global block port_buffers
  foreach pair $port_buffers {
    lassign $pair bterm name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "port buffers: repair removed $name of [$bterm getName]"
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $inst} {
      error "port buffers: [$bterm getName] no longer drives or takes $name alone"
    }
    $inst setDoNotTouch $hold
    [$bterm getNet] setDoNotTouch 1
  }
}

# Centre of a port's pin, in dbu
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move every port buffer onto its pin, so that its wire is the one it will drive
proc move_port_buffers_to_pins {} {
  global block port_buffers
  set core [$block getCoreArea]
  foreach pair $port_buffers {
    lassign $pair bterm name
    set inst [$block findInst $name]
    lassign [pin_centre $bterm] x y
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
}

# Size each port buffer to the smallest of the list that covers its load
proc size_port_buffers {} {
  global block port_buffers port_buffer_sizes
  set counts [dict create]
  foreach pair $port_buffers {
    lassign $pair bterm name
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
    }] 0]
    set load [get_property [get_nets [$output getName]] capacitance]
    set chosen [lindex $port_buffer_sizes end 0]
    foreach size $port_buffer_sizes {
      if {[lindex $size 1] >= $load} {
        set chosen [lindex $size 0]
        break
      }
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
    }
    dict incr counts $chosen
  }
  puts "port buffers: sized to their loads, [join [lmap {size count} $counts {list $size $count}] {, }]"
}

# Free stretches of each row, less fixed cells, macros with their halo and hard blockages
proc port_buffer_rows {} {
  global block
  set halo [expr {round(max($::env(MACRO_HALO), $::env(MACRO_HALO_PINS)) * [$block getDbUnitsPerMicron])}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[$inst isBlock] ? $halo : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend taken [list $x1 $x2]
      }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] $taken]
  }
  return $rows
}

# Whether a stretch of a row is clear of what it already holds
proc port_buffer_slot_free {taken x1 x2} {
  foreach span $taken {
    if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Nearest free site of a row to a wanted left edge, searching both ways, or {} if none
proc port_buffer_nearest_slot {row_entry width wanted} {
  lassign $row_entry row x_min y_min x_max y_max site taken
  set sites [expr {($x_max - $x_min) / $site}]
  set index [expr {max(0, min(round(double($wanted - $x_min) / $site), ($x_max - $width - $x_min) / $site))}]
  for {set step 0} {$step <= $sites} {incr step} {
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step}]] {
      set x [expr {$x_min + $candidate * $site}]
      if {$candidate >= 0 && $x + $width <= $x_max && [port_buffer_slot_free $taken $x [expr {$x + $width}]]} {
        return $x
      }
    }
  }
  return {}
}

# First free site of a row counted from one of its ends, or {} if none
proc port_buffer_packed_slot {row_entry width from_east} {
  lassign $row_entry row x_min y_min x_max y_max site taken
  set sites [expr {($x_max - $x_min) / $site}]
  for {set index 0} {$index * $site + $width <= $x_max - $x_min} {incr index} {
    set x [expr {$from_east ? $x_max - $width - $index * $site : $x_min + $index * $site}]
    if {[port_buffer_slot_free $taken $x [expr {$x + $width}]]} {
      return $x
    }
  }
  return {}
}

# Place every port buffer in the rows beside its pin
# On an east or west edge each buffer takes the row level with its pin, packed from the core's edge
# inwards. On a north or south edge each buffer stands under its pin, in the row nearest the edge whose
# sites there are free, so buffers of pins closer than a buffer's width stagger into the next rows.
# A buffer that obstacles keep from those places takes the nearest free site instead.
proc place_port_buffers {} {
  global block port_buffers
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows [port_buffer_rows]
  set order {}
  foreach pair $port_buffers {
    lassign $pair bterm name
    lassign [pin_centre $bterm] x y
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend order [list $edge $along $bterm $name]
  }

  set farthest 0
  set farthest_port ""
  set moved_aside 0
  foreach item [lsort -index 1 -integer [lsort -index 0 $order]] {
    lassign $item edge along bterm name
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [pin_centre $bterm] pin_x pin_y

    # Rows by their distance from the pin, across the edge for north and south
    set ranked {}
    set index 0
    foreach entry $rows {
      lassign $entry row x_min y_min x_max y_max
      set row_y [expr {($y_min + $y_max) / 2}]
      set reach_x [expr {max(0, $x_min - $pin_x, $pin_x - $x_max)}]
      lappend ranked [list [expr {abs($row_y - $pin_y)}] $index $reach_x]
      incr index
    }
    set ranked [lsort -integer -index 0 [lsort -integer -index 2 $ranked]]

    set choice {}
    if {$edge in {west east}} {
      set entry [lindex $rows [lindex $ranked 0 1]]
      set x [port_buffer_packed_slot $entry $width [expr {$edge eq "east"}]]
      if {$x ne ""} {
        set choice [list [lindex $ranked 0 1] $x]
      }
    } else {
      set wanted [expr {$pin_x - $width / 2}]
      foreach rank [lrange $ranked 0 7] {
        set entry [lindex $rows [lindex $rank 1]]
        lassign $entry row x_min y_min x_max y_max site taken
        set x [expr {$x_min + round(double($wanted - $x_min) / $site) * $site}]
        set x [expr {max($x_min, min($x, $x_max - $width))}]
        if {[port_buffer_slot_free $taken $x [expr {$x + $width}]]} {
          set choice [list [lindex $rank 1] $x]
          break
        }
      }
    }

    # Fall back to the nearest free site of the nearest rows, if obstacles leave none there
    set limit [expr {round($::env(PORT_BUFFER_REACH) * $dbu)}]
    set cost_of {{index x} {
      upvar rows rows width width height height pin_x pin_x pin_y pin_y
      set entry [lindex $rows $index]
      expr {abs($x + $width / 2 - $pin_x) + abs(([lindex $entry 2] + [lindex $entry 4]) / 2 - $pin_y)}
    }}
    if {$choice eq "" || [apply $cost_of {*}$choice] > $limit} {
      set best {}
      foreach rank [lrange $ranked 0 15] {
        set entry [lindex $rows [lindex $rank 1]]
        set x [port_buffer_nearest_slot $entry $width [expr {$pin_x - $width / 2}]]
        if {$x ne "" && ($best eq "" || [apply $cost_of [lindex $rank 1] $x] < [apply $cost_of {*}$best])} {
          set best [list [lindex $rank 1] $x]
        }
      }
      if {$best eq ""} {
        error "port buffers: no free site near [$bterm getName]"
      }
      set choice $best
      incr moved_aside
    }

    # Put the buffer there, fixed for the legalizer, and take its sites
    lassign $choice index x
    set entry [lindex $rows $index]
    set row [lindex $entry 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex $entry 2]
    $inst setPlacementStatus FIRM
    lset rows $index 6 [linsert [lindex $entry 6] end [list $x [expr {$x + $width}]]]
    set distance [apply $cost_of $index $x]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_port [$bterm getName]
    }
  }
  puts [format "port buffers: %d placed beside their pins, %d aside of their rows, farthest %.2f um (%s), reach %.2f um" \
    [llength $port_buffers] $moved_aside [expr {$farthest / double($dbu)}] $farthest_port $::env(PORT_BUFFER_REACH)]
  if {$farthest > round($::env(PORT_BUFFER_REACH) * $dbu)} {
    error "port buffers: $farthest_port stands [expr {$farthest / double($dbu)}] um from its pin, more than $::env(PORT_BUFFER_REACH) um"
  }
}

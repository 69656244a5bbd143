# Top buffers at the partitions' inputs

# Drive each partition's test and reset inputs from a buffer beside its pin
# The top's trees and port buffers reach these pins over long wires, which the partition would see as its
# input's load and slow edge. The buffers stand in the channel rows nearest the pin, clear of the halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pin_buffer [[ord::get_db] findMaster $::env(PARTITION_INPUT_BUFFER)]
set buffered 0
foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne $::env(PARTITION_MASTER)} {
    continue
  }
  set part_box [$part getBBox]

  # Take the part's buffered inputs from west to east
  set pins {}
  foreach iterm [$part getITerms] {
    set pin [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $::env(PARTITION_BUFFERED_INPUTS) {
      if {[string match $pattern $pin]} {
        set wanted 1
      }
    }
    if {$wanted && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
  }

  # Put the buffers in the two rows outside the halo nearest the pins, in turn, each clear of the last
  set next_free [dict create 0 0 1 0]
  set index 0
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item x iterm
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set below [expr {[$pin_box yMin] <= [$part_box yMin]}]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax] - [$pin_buffer getWidth]} {
        continue
      }
      if {$below && [$box yMax] <= [$part_box yMin] - $halo} {
        lappend rows [list [expr {[$part_box yMin] - [$box yMax]}] $row]
      } elseif {!$below && [$box yMin] >= [$part_box yMax] + $halo} {
        lappend rows [list [expr {[$box yMin] - [$part_box yMax]}] $row]
      }
    }
    if {[llength $rows] < 2} {
      error "place: no two free rows beside [$part getName]/$pin"
    }
    set turn [expr {$index % 2}]
    set row [lindex [lsort -integer -index 0 $rows] $turn 1]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set left [expr {$origin + (($x - [$pin_buffer getWidth] / 2 - $origin) / $site) * $site}]
    set left [expr {max($left, [dict get $next_free $turn])}]
    dict set next_free $turn [expr {$left + [$pin_buffer getWidth]}]
    incr index

    # Put the buffer between the net and the pin, to be held once the trees are built
    set name partition_input_[$part getName]_[string map {[ _ ] {}} $pin]
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    set output [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lappend level_held_cells $name
    incr buffered
  }
}
puts "place: $buffered partition inputs buffered beside their pins"

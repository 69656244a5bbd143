# Buffer trees for wide control nets

# Read the fanout limit and the tree buffers' pin figures from the slow Liberty
set liberty_file [open $::env(STDCELL_LIB_SLOW)]
set liberty_text [read $liberty_file]
close $liberty_file
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $liberty_text -> fanout_limit]} {
  error "fanout tree: no default_max_fanout in $::env(STDCELL_LIB_SLOW)"
}
set fanout_limit [expr {int($fanout_limit)}]
set tree_buffers {}
foreach name $::env(FANOUT_TREE_BUFFERS) {
  set start [string first "cell (\"$name\")" $liberty_text]
  if {$start < 0} {
    set start [string first "cell ($name)" $liberty_text]
  }
  if {$start < 0} {
    error "fanout tree: no cell $name in $::env(STDCELL_LIB_SLOW)"
  }
  set end [string first "cell (" $liberty_text [expr {$start + 1}]]
  set cell [string range $liberty_text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {![regexp {pin\s*\(\s*"?A"?\s*\)[^\}]*?\s+capacitance\s*:\s*([0-9.eE+-]+)} $cell -> input_cap]
      || ![regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $cell -> max_cap]} {
    error "fanout tree: no input capacitance or max_capacitance for $name"
  }
  lappend tree_buffers [list $name $input_cap [expr {$max_cap * $::env(FANOUT_TREE_LOAD_SHARE)}]]
}
unset liberty_text
set tree_buffers [lsort -real -index 2 $tree_buffers]
puts "fanout tree: at most $fanout_limit loads a buffer, from [join [lmap buffer $tree_buffers {format "%s (%.3f pF)" {*}[lreplace $buffer 1 1]}] {, }]"

# Rows, for snapping buffers onto sites
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend tree_rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}

# Cells and nets of the trees built so far
set fanout_tree_objects {}

# Mark the trees dont_touch, or free them again for repair
proc fanout_tree_hold {hold} {
  global fanout_tree_objects
  foreach object $fanout_tree_objects {
    $object setDoNotTouch $hold
  }
}

# Wire capacitance in pF per dbu
set wire_cap [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6 / $dbu}]

# Capacitance of a load pin in pF, from its timing library
proc fanout_tree_pin_cap {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin liberty_port] eq ""} {
    error "fanout tree: no timing library pin for $name"
  }
  return [get_property [get_property $pin liberty_port] capacitance]
}

# Rectilinear spanning tree length over points {x y}
proc fanout_tree_span_length {points} {
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left] > 0} {
    set best_index -1
    set best_distance 0
    set index 0
    foreach point $left {
      foreach node $reached {
        set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$best_index < 0 || $distance < $best_distance} {
          set best_index $index
          set best_distance $distance
        }
      }
      incr index
    }
    lappend reached [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    incr length $best_distance
  }
  return $length
}

# Split loads {iterm x y cap} into groups of at most the fanout limit
# A cut falls in the widest gap between the loads where that takes no extra group and the gap spans a
# quarter of their extent, or where the gap's wire alone would take the smallest buffer's whole load, so
# that a few distant loads, such as the partitions' pins at the top, get a group of their own. Otherwise
# it falls on a multiple of the limit, so that a level takes no more groups than the limit needs.
proc fanout_tree_split {loads} {
  global fanout_limit tree_buffers wire_cap
  set count [llength $loads]
  if {$count <= $fanout_limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set cut [expr {($groups / 2) * $fanout_limit}]
  set widest_gap 0
  for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest_gap} {
      set widest_gap $gap
      set gap_index $index
    }
  }
  set gap_groups [expr {($gap_index + $fanout_limit - 1) / $fanout_limit + ($count - $gap_index + $fanout_limit - 1) / $fanout_limit}]
  if {$gap_groups == $groups && $widest_gap > max($width, $height) / 4
      || $widest_gap * $wire_cap > [lindex $tree_buffers 0 2]} {
    set cut $gap_index
  }
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$cut - 1}]]] [fanout_tree_split [lrange $sorted $cut end]]]
}

# Place a buffer centred on a point, on the nearest row and site
proc fanout_tree_place {inst x y} {
  global tree_rows
  set master [$inst getMaster]
  set left [expr {$x - [$master getWidth] / 2}]
  set bottom [expr {$y - [$master getHeight] / 2}]
  set best {}
  set best_distance 0
  foreach row $tree_rows {
    lassign $row row_left row_right row_bottom orient site_width
    set right_limit [expr {$row_right - [$master getWidth]}]
    set snapped [expr {min(max($left, $row_left), $right_limit)}]
    set snapped [expr {$row_left + (($snapped - $row_left) / $site_width) * $site_width}]
    set distance [expr {abs($snapped - $left) + abs($row_bottom - $bottom)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $snapped $row_bottom $orient]
      set best_distance $distance
    }
  }
  lassign $best snapped_x snapped_y orient
  $inst setOrient $orient
  $inst setLocation $snapped_x $snapped_y
  $inst setPlacementStatus PLACED
}

# Rebuild a placed net as a buffer tree by location
proc fanout_tree {net prefix} {
  global block dbu fanout_limit tree_buffers wire_cap fanout_tree_objects
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y [fanout_tree_pin_cap $iterm]]
  }
  if {$driver eq ""} {
    error "fanout tree: net [$net getName] has no driving cell"
  }
  if {[$net isDoNotTouch]} {
    error "fanout tree: net [$net getName] is dont_touch"
  }
  puts "fanout tree: $prefix from [[$driver getInst] getName]/[[$driver getMTerm] getName] over [$net getName], [llength $loads] loads"
  if {[llength $loads] <= $fanout_limit} {
    puts "fanout tree: $prefix needs no buffer"
    return
  }

  # Take every load off the net
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # Buffer each group, then group the buffers, until the driver can take them
  set level 0
  set longest 0
  set largest 0
  set total 0
  while {[llength $loads] > $fanout_limit} {
    incr level
    set next {}
    set sizes {}
    foreach group [fanout_tree_split $loads] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set longest [expr {max($longest, $span)}]
      set largest [expr {max($largest, [llength $group])}]

      # Size by the pins and a spanning tree of wire
      set load_cap [expr {[fanout_tree_span_length [concat [list [list $x $y]] [lmap load $group {lrange $load 1 2}]]] * $wire_cap}]
      foreach load $group {
        set load_cap [expr {$load_cap + [lindex $load 3]}]
      }
      set choice [lindex $tree_buffers end]
      foreach buffer $tree_buffers {
        if {[lindex $buffer 2] >= $load_cap} {
          set choice $buffer
          break
        }
      }
      lassign $choice master_name input_cap

      set name ${prefix}_${level}_[llength $next]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      fanout_tree_place $inst $x $y
      set output [odb::dbNet_create $block ${name}_out]
      [$inst findITerm X] connect $output
      lappend fanout_tree_objects $inst $output
      foreach load $group {
        [lindex $load 0] connect $output
      }
      set input [$inst findITerm A]
      lassign [$input getAvgXY] found input_x input_y
      lappend next [list $input $input_x $input_y $input_cap]
      dict incr sizes $master_name
    }
    set loads $next
    incr total [llength $loads]
    puts "fanout tree: $prefix level $level, [llength $loads] buffers ([join [lmap {master count} $sizes {format "%d %s" $count $master}] {, }])"
  }

  # Hang the top level on the driver
  set span 0
  if {[llength $loads] > 1} {
    set xs [concat [lmap load $loads {lindex $load 1}] [lindex [$driver getAvgXY] 1]]
    set ys [concat [lmap load $loads {lindex $load 2}] [lindex [$driver getAvgXY] 2]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  set largest [expr {max($largest, [llength $loads])}]
  puts [format "fanout tree: %s built, %d levels, %d buffers, largest fanout %d, longest group span %.1f um, driver's span %.1f um" \
    $prefix $level $total $largest [expr {$longest / double($dbu)}] [expr {$span / double($dbu)}]]
}

# Find the net of a tree entry, NAME:SOURCE, where SOURCE is a port or an instance pin (pattern/PIN)
# The widest net one cell beyond the source is taken, which is the port buffer's output for a port
# and the bypass multiplexer's output for a reset synchronizer's last register.
proc fanout_tree_source_net {source} {
  global block
  set net "NULL"
  set bterm [$block findBTerm $source]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[string first / $source] > 0} {
    set slash [string last / $source]
    set pattern [string range $source 0 [expr {$slash - 1}]]
    set pin_name [string range $source [expr {$slash + 1}] end]
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          if {$net ne "NULL"} {
            error "fanout tree: $source matches more than one pin"
          }
          set net [$iterm getNet]
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "fanout tree: no port or connected pin $source"
  }
  set widest $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      set beyond [$output getNet]
      if {[$output isOutputSignal] && $beyond ne "NULL" && [$beyond getSigType] eq "SIGNAL"
          && [llength [$beyond getITerms]] > [llength [$widest getITerms]]} {
        set widest $beyond
      }
    }
  }
  return $widest
}

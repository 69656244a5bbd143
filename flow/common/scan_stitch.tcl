# Scan chain stitching by location

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Number the chains from the level's first scan port: the top's own follow its partitions'
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

# Collect the scan flops and where they stand
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan: $count scan flops for $chains chains"
}

# Part the die into one upright stripe per chain, equal in flops
set flops [lsort -integer -index 1 $flops]
set size [expr {double($count) / $chains}]
set band [expr {round($::env(SCAN_BAND) * [$block getDbUnitsPerMicron])}]

# Order each stripe up its west half and down its east half, so the chain starts and ends at the south edge
proc serpentine {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$direction * $row}] $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# Find a port's net, making one if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set last_stages $::env(SYNCHRONIZER_FIRST_STAGES)
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {round($chain * $size)}]
  set last [expr {round(($chain + 1) * $size) - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 1] \
    [serpentine [lrange $stripe $middle end] $band -1]]

  # Move a synchronizer's first stage off the end of the chain
  foreach pattern $last_stages {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
  }

  # Link scan_in, each flop's output to the next flop's scan data, and the last flop to scan_out
  set previous [port_net $block "$::env(SCAN_IN)\[[expr {$first_chain + $chain}]\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $output connect $previous
    }
  }

  # Take scan_out off its tie cell and onto the chain
  set port [$block findBTerm "$::env(SCAN_OUT)\[[expr {$first_chain + $chain}]\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        if {[[$driver getMaster] getName] ni $::env(TIE_CELLS)} {
          error "scan: [$port getName] is driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
      }
    }
    $port disconnect
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  puts "scan: chain [expr {$first_chain + $chain}] holds [llength $order] flops"
}

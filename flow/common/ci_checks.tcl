# Placed design checks for CI

source $::env(FLOW_DIR)/common/open.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)
set failures 0

# Every endpoint timed, every clock pin clocked, no loop
check_setup -verbose > $reports/ci_check_setup.rpt
set findings [string trim [read [open $reports/ci_check_setup.rpt]]]
if {$findings ne ""} {
  puts "ci: check_setup found\n$findings"
  incr failures
} else {
  puts "ci: check_setup is clean"
}

# Every macro placed, fixed, inside the core, on the grid and apart from the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    puts "ci: macro $name is not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ci: macro $name lies outside the core"
    incr failures
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "ci: macro $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "ci: macros $name and [$other getName] overlap"
      incr failures
    }
  }
  lappend macros $inst
}
puts "ci: [llength $macros] macros checked"

# Every supply pin on its net, every supply net one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "ci: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open
    }
  }
}
if {$open > 0} {
  incr failures
}
foreach net $::env(SUPPLY_NETS) {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ci: supply $net: $message"
    incr failures
  }
}

# Legal cell placement
if {[catch {check_placement -verbose} message]} {
  puts "ci: placement: $message"
  incr failures
}

if {$failures > 0} {
  error "ci: $failures checks failed"
}
puts "ci: all checks passed"

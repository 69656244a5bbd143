# Damaged copies of a placed design, for testing the CI checks

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set first [lindex $macros 0]
set second [lindex $macros 1]

switch $::env(DAMAGE) {
  macro_outside {
    # Push a macro past the core's east edge
    lassign [$first getLocation] x y
    $first setPlacementStatus PLACED
    $first setLocation [expr {[[$block getCoreArea] xMax] - 1000}] $y
    $first setPlacementStatus FIRM
  }
  macros_overlap {
    # Lay one macro onto another
    lassign [$second getLocation] x y
    $first setPlacementStatus PLACED
    $first setLocation [expr {$x + 2000}] $y
    $first setPlacementStatus FIRM
  }
  supply_open {
    # Take one cell's ground pin off its net
    foreach inst [$block getInsts] {
      set pin [$inst findITerm VSS]
      if {![[$inst getMaster] isBlock] && $pin ne "NULL"} {
        $pin disconnect
        puts "damage: [$inst getName]/VSS disconnected"
        break
      }
    }
  }
  default {
    error "damage: unknown kind $::env(DAMAGE)"
  }
}
write_db $::env(STAGE_OUT).odb

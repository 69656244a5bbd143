# Power grid

source $::env(FLOW_DIR)/common/open.tcl

source $::env(LEVEL_DIR)/pdn.tcl
pdngen

# Fail on a supply pin left off its net
global_connect
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open > 0} {
  error "power: $open supply pins are not connected"
}

# Check that each supply net is one piece
foreach net $::env(SUPPLY_NETS) {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

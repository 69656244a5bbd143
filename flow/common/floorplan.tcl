# Floorplan

# Read the views and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(STDCELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: done"
source $::env(WIRE_RC)
source $::env(PNR_HOOKS)

# Make the die, rows and tracks from the plan
source $::env(PLAN)
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(FLOW_DIR)/kit_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Place the SRAMs exactly, since their pins' pitch fits no track grid
set block [ord::get_db_block]
foreach macro $macros {
  lassign $macro name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Fail on a macro that the plan missed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) has no place"
  }
}

# Cut the rows under the SRAMs, so that no rail crosses their Metal1
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Keep cells off the SRAMs and out of their pin channels
set dbu [$block getDbUnitsPerMicron]
foreach box $keepouts {
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Place the pins
foreach pin $pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Level's own floorplan steps
if {[file exists $::env(LEVEL_DIR)/floorplan.tcl]} {
  source $::env(LEVEL_DIR)/floorplan.tcl
}

report_design_area
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

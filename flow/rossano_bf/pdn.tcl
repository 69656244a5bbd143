# Top power grid

# Join the cells', SRAMs' and partitions' supply pins to two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the horizontal channel between the partition rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend bottoms [[$inst getBBox] yMin]
    lappend tops [[$inst getBBox] yMax]
  }
}
if {[llength $tops] == 0} {
  error "power: no instance of $::env(PARTITION_MASTER)"
}
set channel_low [expr {[tcl::mathfunc::min {*}$tops] / double($dbu)}]
set channel_high [expr {[tcl::mathfunc::max {*}$bottoms] / double($dbu)}]
puts "power: horizontal channel from $channel_low to $channel_high um"

# Centre one TopMetal2 pair on the channel
# The clock trunk's buffers stand in the channel, and its rails reach no TopMetal1 strap of the strip
# for over 3 mm, so the pair above it feeds them through the channel's own short TopMetal1 straps.
set width $::env(PDN_TOP2_WIDTH)
set pitch $::env(PDN_TOP2_PITCH)
set spacing $::env(PDN_TOP2_SPACING)
set core_low [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pair_low [expr {($channel_low + $channel_high - 2 * $width - $spacing) / 2.0}]
set offset [expr {fmod($pair_low - $core_low, $pitch)}]
set offset [expr {round($offset * 100) / 100.0}]
puts "power: TopMetal2 pairs every $pitch um from $offset um above the core"

# Core grid: rails, TopMetal1 up the strip, channels and margin, TopMetal2 across the whole die
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP1_WIDTH) \
  -pitch $::env(PDN_TOP1_PITCH) -offset $::env(PDN_TOP1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -spacing $spacing -offset $offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid: no straps of its own, TopMetal2 lands on the partitions' TopMetal1 pins
define_pdn_grid -name partitions -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_WIDTH) \
  -pitch $::env(PDN_SRAM_PITCH) -offset $::env(PDN_SRAM_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Top floorplan: channels

# Find the strip's west edge from the partitions
set block [ord::get_db_block]
set strip_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set strip_x [expr {max($strip_x, [[$inst getBBox] xMax])}]
  }
}
if {$strip_x == 0} {
  error "floorplan: no instance of $::env(PARTITION_MASTER)"
}

# Keep global placement out of the channels and margins west of the strip
# They carry the clock trunk, reset, scan and the tie cells of the west partitions' pass inputs. Without
# this the strip's logic spreads into the horizontal channel's mouth, where the trunk and the east
# partitions' test nets meet it. The blockage is soft, so that repair, ties and the tree still place there.
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $strip_x [$core yMax]]
$blockage setSoft
puts "floorplan: soft placement blockage west of x = [expr {$strip_x / 1000.0}] um"

# Keep a lane along the strip's west edge free of cells, for the bus wires to turn
set dbu [$block getDbUnitsPerMicron]
set lane [expr {round($::env(STRIP_EDGE_LANE) * $dbu)}]
odb::dbBlockage_create $block $strip_x [$core yMin] [expr {$strip_x + $lane}] [$core yMax]
puts "floorplan: no cells within $::env(STRIP_EDGE_LANE) um of the strip's west edge"

# Keep the horizontal channel's mouth free of cells too
# Hold buffers on the east partitions' bus outputs otherwise fill it, and their wires then crowd it
# from both rows. The trunk passes the mouth without a buffer.
set tops {}
set bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend bottoms [[$inst getBBox] yMin]
    lappend tops [[$inst getBBox] yMax]
  }
}
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
odb::dbBlockage_create $block [expr {$strip_x - $mouth}] [tcl::mathfunc::min {*}$tops] $strip_x [tcl::mathfunc::max {*}$bottoms]
puts "floorplan: no cells in the last $::env(CHANNEL_MOUTH) um of the horizontal channel"

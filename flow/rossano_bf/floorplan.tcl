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

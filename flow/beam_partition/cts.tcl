# Partition clock tree from a root buffer at the clock pin

# Put the root buffer beside the clock pin
# The pin would otherwise drive a long net to the tree's first buffer, and the timing views lump that
# net into the pin, so the top would see a later clock than the partition has.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pin [$block findBTerm $::env(CLOCK_PORT)]
set pin_box [$clock_pin getBBox]
set core [$block getCoreArea]
set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
set root_cell [insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net $::env(CLOCK_PORT) \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root_net]
set root [$block findInst [get_full_name $root_cell]]
if {$root eq "NULL"} {
  error "clock tree: no root buffer at $::env(CLOCK_PORT)"
}
detailed_placement
$root setPlacementStatus FIRM
set location [$root getLocation]
puts [format "clock tree: root %s at (%.2f, %.2f) um, pin at (%.2f, %.2f) um" $::env(CLOCK_ROOT_BUFFER) \
  [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $root_x $root_y]

# Build the tree below the root buffer
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUFFERS) {*}$::clock_tree_options

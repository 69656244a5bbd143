# Layout tool settings

# Time, repair and report as sign-off will read the design
# Give the share of late data that sign-off's slow corner reads. Left to itself the tool takes
# the highest supply in the session, which is the fast corner's 1.32 V once repair loads both
# corners, and then reads every late arc 15% slow for the clock gates. That put the SRAM read
# path 0.9 ns behind sign-off (6.42 ns of clock-to-output against 5.49 ns). At 1.01 the SRAM
# arcs read as sign-off reads them, and the cells a little slower.
set_signoff_aim -share 1.01

# Bound the clock tree's skew, which the tree builder would otherwise spend on data paths
set ::clock_tree_options {}
if {[info exists ::env(CTS_MAX_SKEW)]} {
  set ::clock_tree_options [list -max_skew $::env(CTS_MAX_SKEW)]
}

# Aim the clock edges at the registers at the level's slew, where the level sets one
if {[info exists ::env(CTS_MAX_SLEW)]} {
  lappend ::clock_tree_options -max_slew $::env(CTS_MAX_SLEW)
}

# Beamformer partition hand-off constraints

# Corner
# The hand-off copy of this file begins with clock_io_arrival, the measured clock arrival at each corner.
# Set corner to slow, typ or fast before reading it. The slow corner is the default.
if {![info exists clock_io_arrival]} {
    error "beam_partition_handoff.sdc: clock_io_arrival is not set; read the hand-off copy of this file"
}
if {![info exists corner]} {
    set corner slow
}
set io_arrival [dict get $clock_io_arrival [string tolower $corner]]

# Mode
# Set mode to func, shift or capture before reading this file. Without a mode the file gives the flow's
# reading, at the functional period with scan_en free, from which the timing views are written.
# Nothing inside the partition reads test_mode, so no mode holds it.
if {[info exists mode]} {
    set clock_period [dict get {func 7.2338 shift 20.0 capture 20.0} $mode]
    # Select the mode
    set_case_analysis [dict get {func 0 shift 1 capture 0} $mode] [get_ports scan_en]
} elseif {![info exists clock_period]} {
    set clock_period 7.2338
}

# Clock clk_io
# The top's tree clocks the registers on the far side of every port at the mean arrival of clk at the
# partition's registers, and clk_io stands for their clock. Its source latency is that arrival, counted
# from the clk pin. The early and late values carry the derates, which a latency does not take.
create_clock -name clk_io -period $clock_period
set_clock_uncertainty -setup 0.22 [get_clocks clk_io]
set_clock_uncertainty -hold 0.05 [get_clocks clk_io]
set_clock_latency -source -early [dict get $io_arrival early] [get_clocks clk_io]
set_clock_latency -source -late [dict get $io_arrival late] [get_clocks clk_io]

# Partition constraints
# The hand-off copy holds the text of beam_partition.sdc below, copied in place of its source line, with
# clk_io as the budget origin of every port. Its clock, driver, load and budget sections are thus the
# committed ones.
source [file join [file dirname [info script]] beam_partition.sdc]

# Clock tree
# The hand-off copy describes the routed partition, whose clock tree is built.
set_propagated_clock [get_clocks clk]

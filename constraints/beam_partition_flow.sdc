# Beamformer partition constraints for the layout flow

# The flow reads the partition at the functional period with scan_en free, so that the shift paths get
# hold repair. Each sign-off mode reads beam_partition.sdc under a mode file that holds scan_en constant
# by case analysis instead.
source [file join [file dirname [info script]] beam_partition.sdc]

# Scan enable
# scan_en changes only in the test modes, whose clock has a period of 20 ns, and there the port keeps
# 45% of the period inside the partition: 0.45 x 20 - 0.22 = 8.78 ns. At one functional period its 6,527
# scan enable and 1,150 clock gate test enable pins had 3.035 ns, and took a tree of 4,490 buffers (run
# rel7). Here its setup paths get two functional periods, and its input delay leaves them the test
# modes' 8.78 ns inside: 2 x 7.2338 - 0.22 - 8.78 = 5.4676 ns. Hold stays at the edge that it has
# without the multicycle path.
set test_period 20.0
set scan_enable_inside [expr {(1.0 - $input_share) * $test_period - 0.22}]
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
set_input_delay {*}$outside -max [expr {2 * $clock_period - 0.22 - $scan_enable_inside}] [get_ports scan_en]

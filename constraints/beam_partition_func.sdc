# Beamformer partition functional mode

set mode func
set clock_period 7.2338

# Hold the scan enable inactive, as in normal operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] beam_partition.sdc]

# Beamformer partition scan capture mode

set mode capture
set clock_period 20.0

# Capture through the functional paths
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] beam_partition.sdc]

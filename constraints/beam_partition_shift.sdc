# Beamformer partition scan shift mode

set mode shift
set clock_period 20.0

# Shift through the chains
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] beam_partition.sdc]

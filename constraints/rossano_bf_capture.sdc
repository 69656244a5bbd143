# Rossano-BF scan capture mode

set mode capture
set clock_period 20.0

# Capture through the functional paths with the reset taken from the port
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rossano_bf.sdc]

# Rossano-BF functional mode

set mode func
set clock_period 7.2338

# Hold the test controls inactive, as in normal operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rossano_bf.sdc]

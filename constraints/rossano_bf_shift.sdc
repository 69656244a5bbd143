# Rossano-BF scan shift mode

set mode shift
set clock_period 20.0

# Shift through the chains with the reset taken from the port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rossano_bf.sdc]

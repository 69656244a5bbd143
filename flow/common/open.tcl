# Open the previous stage

# Read the slow corner, or each corner that the stage names
if {![info exists stage_corners] || [llength $stage_corners] < 2} {
  read_liberty $::env(STDCELL_LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
  }
} else {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    set views [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_LIB_$views)
    foreach lib $::env(MACRO_LIBS_$views) {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(STAGE_IN)

# Read the flow constraints between markers, so that the log shows what they named
puts "constraints: reading $::env(SDC)"
read_sdc $::env(SDC)
puts "constraints: done"

source $::env(WIRE_RC)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
source $::env(PNR_HOOKS)

# Clock tree settings
source $::env(PROJECT_ROOT)/flow/clock/wire_rc.tcl
source $::env(PROJECT_ROOT)/flow/clock/clock_muxes.tcl

# Top wires estimated from the placed top, for flat timing before the top is routed

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

read_kit_liberty ss
read_db $::env(FLAT_TOP_PLACED)
set_kit_estimates
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)

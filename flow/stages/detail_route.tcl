# Detailed route of a partition on its global routes

source [file dirname [info script]]/../$::env(PARTITION)/setup.tcl
source $root/flow/lib/report.tcl

open_clocked_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $results/5_1_grt.guide

# A file stop_route in the results folder ends a route that does not converge,
# with its violations left
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_stop_file $results/stop_route -output_drc $results/reports/5_2_route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $results/reports/5_2_route_antennas.rpt]
puts "antennas: $antennas nets over the ratio after detailed route"

save_stage 5_2_route

# Wires for the ECO stage's timing, taken after the save because extraction
# drops the router's patches from the database. Extraction refuses a route
# with shorts; the layout then goes on untimed, and the stages after it say so.
file delete -force $results/5_2_route.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: not extracted, the route has shorts ($message)"
} else {
  write_spef $results/5_2_route.spef
}

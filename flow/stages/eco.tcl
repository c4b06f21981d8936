# Timing repair of a routed partition on its extracted wires, then an
# incremental global and detailed route of what changed

source [file dirname [info script]]/../$::env(PARTITION)/setup.tcl
source $root/flow/lib/report.tcl

open_clocked_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $signal_layers

# A route with shorts has no extraction, so there is nothing to repair on
if {![file exists $results/5_2_route.spef]} {
  puts "eco: no repair, the route was not extracted"
  set file [open $results/reports/5_2_eco_summary.txt w]
  puts $file "not_repaired route_not_extracted"
  close $file
  save_stage 5_2_eco
  exit
}

# The detailed route stage extracted its wires after saving them. The
# constraints count the port budgets from the routed tree's mean arrival once
# the SPEF is read, and the SPEF is read again because the output loads that
# they set are timed wrongly until it is.
read_spef $results/5_2_route.spef
read_clocked_constraints
read_spef $results/5_2_route.spef
report_clocked_stage 5_2_eco_before none

# Hold cells on paths that now miss setup, or come closer to it than a level's
# eco_hold_setup_margin. They were sized on estimated clock arrivals, and on
# the routed tree some of the registers behind them are clocked early, so they
# cost setup where hold no longer needs them. Hold repair below puts back what
# the extracted wires ask for.
if {[info exists eco_hold_setup_margin]} {
  set hold_setup_margin $eco_hold_setup_margin
  set padding_floor $eco_hold_setup_margin
  set padding_cells {hold* input_delay*}
} else {
  set padding_floor 0
  set padding_cells {hold*}
}
global_route -start_incremental
set padding {}
foreach cell [get_cells -quiet $padding_cells] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[get_property $output slack_max] < $padding_floor} {
    lappend padding [get_full_name $cell]
  }
}
puts "eco: [llength $padding] hold cells on paths with less than $padding_floor ps of setup slack"
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}

# Setup first, then hold at both corners
if {$design_repair} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
set hold_cells [repair_hold $hold_margin $hold_setup_margin]
detailed_placement
optimize_mirroring
check_placement
global_route -end_incremental

set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_stop_file $results/stop_route -output_drc $results/reports/5_2_eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file $results/reports/5_2_eco_antennas.rpt]
puts "antennas: $antennas nets over the ratio after the ECO route"

check_endpoints $results/reports/5_2_eco_endpoints.txt
check_supplies {VDD VSS}
save_stage 5_2_eco

# Timing of the changed layout, after the save because extraction drops the
# router's patches from the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_eco.spef
read_spef $results/5_2_eco.spef
read_clocked_constraints
read_spef $results/5_2_eco.spef
report_clocked_stage 5_2_eco none
set file [open $results/reports/5_2_eco_summary.txt a]
puts $file "hold_cells $hold_cells"
close $file

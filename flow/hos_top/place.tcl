# Placement of the top's own cells in the south strip, and timing at SS

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/report.tcl

open_top_stage 1_pdn
set_routing_layers -signal $signal_layers -clock $signal_layers

# Global placement
set density 0.6
if {$timing} {
  global_placement -timing_driven -density $density
} else {
  global_placement -density $density
}
save_stage 2_gpl

# Legal rows
detailed_placement
optimize_mirroring
check_placement
check_macros
check_supplies {VDD VSS}

save_stage 3_place
write_verilog $results/3_place.v

# Reports, then the endpoint check, which stops the flow on a constraint gap
if {$timing} {
  report_stage 3_place
  check_endpoints $results/reports/3_place_endpoints.txt
} else {
  puts "place: untimed, [cell_counts]"
}

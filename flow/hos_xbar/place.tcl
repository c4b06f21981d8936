source [file dirname [info script]]/setup.tcl
source $root/flow/lib/report.tcl

open_stage 2_gpl

# Slew, load and fanout
estimate_parasitics -placement
repair_design

# Setup, on the wires that placement estimates
repair_timing -setup

# Legal rows
detailed_placement
optimize_mirroring
check_placement

check_endpoints $results/reports/3_place_endpoints.txt
check_macros
check_supplies {VDD VSS}
report_stage 3_place
save_stage 3_place
write_verilog $results/3_place.v

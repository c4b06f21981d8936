source [file dirname [info script]]/setup.tcl
source $root/flow/lib/report.tcl

read_kit_corners {ss ff}
read_db $results/3_place.odb
read_sdc_checked $sdc
set_kit_dont_use
allow_scan_flop_sizing
set_kit_estimates

# A buffer on every port, so that the top sees one known cell behind each pin
buffer_ports -inputs
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# Register tree
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# Port budgets now count from the tree's mean arrival
read_clocked_constraints
report_clocked_stage 4_cts_tree

# Setup first, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_cells [repair_hold $hold_margin $hold_setup_margin]

detailed_placement
optimize_mirroring
check_placement

check_endpoints $results/reports/4_cts_endpoints.txt
check_macros
check_supplies {VDD VSS}
report_clocked_stage 4_cts
set file [open $results/reports/4_cts_summary.txt a]
puts $file "hold_cells $hold_cells"
close $file
save_stage 4_cts
write_verilog $results/4_cts.v

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/report.tcl

open_stage 1_pdn

# A first spread gives the flop positions that the chains follow
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains $scan_port_edge $results/scan_chains.txt
build_enable_tree scan_en BUFx4_ASAP7_75t_R 32

global_placement -timing_driven -density $place_density

check_endpoints $results/reports/2_gpl_endpoints.txt
check_macros
check_supplies {VDD VSS} 0
report_stage 2_gpl
save_stage 2_gpl
write_verilog $results/2_gpl.v

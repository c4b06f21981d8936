# Scan flops of hos_top

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl

open_top_stage 1_floorplan

swap_scan_flops scan_en

save_stage 1_scan

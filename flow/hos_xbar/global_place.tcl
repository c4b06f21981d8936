source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/report.tcl

open_stage 1_pdn

# Each lane group's output registers stand in a band along the south edge
# under that group's pins, found from the pins' own places
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [expr {round([$block getDbUnitsPerMicron] * $output_band_height)}]
set pin_xs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(gather_\w+)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    dict lappend pin_xs [expr {$bit / [dict get $gather_widths $bus]}] [lindex [$bterm getFirstPinLocation] 1]
  }
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^group\\?\[([0-9]+)\\?\]\.u_output\.} [$inst getName] -> group]} {
    dict lappend registers $group $inst
  }
}
dict for {group xs} $pin_xs {
  set region [odb::dbRegion_create $block "outputs_$group"]
  odb::dbBox_create $region [tcl::mathfunc::min {*}$xs] [$core yMin] [tcl::mathfunc::max {*}$xs] [expr {[$core yMin] + $band}]
  set members [odb::dbGroup_create $region "outputs_$group"]
  foreach inst [dict get $registers $group] {
    $members addInst $inst
  }
  puts "place: lane group $group, [llength [dict get $registers $group]] output registers over [llength $xs] pins"
}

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

# Placement of the top's own cells in the south strip, and timing at SS

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/report.tcl
source [file dirname [info script]]/stations.tcl

open_top_stage 1_pdn
set_routing_layers -signal $signal_layers -clock $signal_layers
set density 0.6

# Stages of each synchronizer, first to last
set synchronizers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*_sync)\.stage\\?\[([0-9]+)\\?\]} [$inst getName] -> sync stage]} {
    dict set synchronizers $sync $stage [$inst getName]
  }
}
set together {}
dict for {sync stages} $synchronizers {
  lappend together [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
}

# A first spread gives the flop positions that the chains follow. The top's
# scan ports are on the north edge.
global_placement -density $density -skip_io
stitch_scan_chains $scan_chains north $results/scan_chains.txt $scan_first_chain $together
build_enable_tree scan_en BUFx4_ASAP7_75t_R 32

# The partitions' long nets get their repeaters in the channels between banks
# and their wires over the banks. Left to placement, every repeater stands in
# the channel above the strip and their wires overflow it. The stations stay
# fixed, because placement and repair would otherwise take them back there.
# Their heights span the bank row less a margin at each end. Spread over the
# lowest 100 um only, the stations' M6 wires asked for about twice the tracks
# that cross a channel's edge there, and the detailed route stopped at 76,000
# violations, most of them M6 and M7 shorts in the channels.
set stations {}
if {$timing} {
  set bank_height [[[lindex [instances_of hos_bank] 0] getMaster] getHeight]
  set stations [add_repeater_stations BUFx12f_ASAP7_75t_L [expr {$bank_height - [dbu 8.64]}]]
  detailed_placement
}
foreach station $stations {
  $station setPlacementStatus FIRM
}

# Global placement
if {$timing} {
  global_placement -timing_driven -density $density
} else {
  global_placement -density $density
}
save_stage 2_gpl

# Repair
if {$timing} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
}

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

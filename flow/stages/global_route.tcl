# Global route of a partition behind its clock tree, with repair on the
# routed estimates and antenna repair

source [file dirname [info script]]/../$::env(PARTITION)/setup.tcl
source $root/flow/lib/report.tcl

open_clocked_stage 4_cts
set_routing_layers -signal $signal_layers -clock $signal_layers

# Capacity held back where the floorplan crowds the wires
if {[info exists route_relief]} {
  foreach {region layers adjustment} $route_relief {
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}

# A level may leave a few crowded edges to the detailed router
set congestion [expr {[info exists global_route_overflow] && $global_route_overflow ? "-allow_congestion" : ""}]
global_route -congestion_iterations 100 {*}$congestion \
  -congestion_report_file $results/reports/5_1_grt_congestion.rpt -verbose
report_clocked_stage 5_1_grt_before_repair global_routing

# Repair on the global routes, then legalize and update the touched routes
if {$design_repair} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
if {$global_route_hold} {
  repair_hold $hold_margin $hold_setup_margin
}
global_route -start_incremental
detailed_placement
optimize_mirroring
check_placement
global_route -end_incremental {*}$congestion

# ASAP7's technology LEF has no antenna rules, so the check normally finds
# nothing; bridges are tried first because the kit has no diode cell.
set antennas [check_antennas -report_file $results/reports/5_1_grt_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  set antennas [check_antennas -report_file $results/reports/5_1_grt_antennas.rpt]
}
puts "antennas: $antennas nets over the ratio after global route"

check_endpoints $results/reports/5_1_grt_endpoints.txt
check_supplies {VDD VSS}
report_clocked_stage 5_1_grt global_routing
save_stage 5_1_grt
write_guides $results/5_1_grt.guide

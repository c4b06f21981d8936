# Global route of the placed top, to judge routability before the clock tree

source [file dirname [info script]]/setup.tcl

open_top_stage 3_place
set_routing_layers -signal $signal_layers -clock $signal_layers

global_route -allow_congestion -verbose \
  -congestion_report_file $results/reports/3_groute_congestion.rpt

save_stage 3_groute

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $results/reports/3_groute_setup.rpt
set summary [open $results/reports/3_groute_summary.txt w]
puts $summary [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $summary "setup_violations [sta::endpoint_violation_count max]"
close $summary

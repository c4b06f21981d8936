# Views of a placed partition for the top: its LEF, and its Liberty at one
# corner. Each corner runs in a session of its own, because a view written
# with several corners loaded takes the slow clock-to-output at every corner.

set partition $::env(PARTITION)
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
source [file dirname [info script]]/../$partition/setup.tcl
source $root/flow/lib/checks.tcl

# The timing model would count the input driver into every arc
set ::port_drivers 0

read_kit_liberty $corner
read_db $results/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc_checked $sdc
set_kit_estimates
if {[string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
  read_spef $results/$stage.spef
} elseif {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

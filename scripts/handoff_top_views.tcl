# Timing view of the routed top at one corner, and at the slow corner its abstract LEF

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl
source $root/flow/lib/checks.tcl

set design hos_top
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir $work

read_kit_liberty $corner
foreach view $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty $view
}
read_db $::env(HANDOFF_DB)
set_kit_estimates
read_spef $spef

# The timing model would count the input driver into every arc, so the
# constraints are read without their set_driving_cell lines
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set dropped [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text "" text]
set sdc $work/[file rootname [file tail $::env(HANDOFF_SDC)]].no_drivers.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "handoff: $dropped set_driving_cell lines left out of $sdc"

set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]
# Loads set after the first read are timed wrongly until the SPEF is read again
read_spef $spef

write_timing_model -library_name ${design}_$corner $out
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $out]/$design.lef
}
puts "handoff: $out"

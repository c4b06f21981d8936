# Worst slack of the port paths of one level under one SDC, to set the hand-off SDC against the project's

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

read_kit_liberty $corner
foreach view [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : {}}] {
  read_liberty $view
}
read_db $::env(HANDOFF_DB)
set_kit_estimates
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Scan ports are left out, because the functional mode does not time them
set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_in*]
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_out*]

set file [open $out w]
foreach {group ports option} [list inputs $inputs -from outputs $outputs -to] {
  foreach side {max min} {
    set slacks {}
    foreach path [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
    set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts $file "$group $side $worst"
  }
}
close $file
puts "handoff: $out"

# Synthesis of one level of the hit-object store

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Libraries, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Scan insertion swaps every flop for SDFH later, so flops without a scan twin, and scan flops, stay out.
set_dont_use $env(SYNTH_DONT_USE)

# Registers keep their names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_gates

# Sources
set read_options [list -top $top]
foreach define $env(SYNTH_DEFINES) {
  lappend read_options -define $define
}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options $env(SYNTH_FILES)

# Clock gates placed in the RTL stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
report_estimate > $out/estimate.txt
write_netlist $out/netlist.v

# Cell mix: all cells, logic without buffers and ties, flops, and the share of each threshold flavour
set counts [dict create all 0 logic 0 flops 0 macros 0 R 0 L 0 SL 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
  dict incr counts all
  if {![string match *_ASAP7_75t_* $name]} {
    dict incr counts macros
    continue
  }
  if {![regexp {^(BUF|HB|TIE)} $name]} {
    dict incr counts logic
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [expr {max(1, [dict get $counts all] - [dict get $counts macros])}]
set summary [open $out/summary.txt w]
puts $summary "level $top"
puts $summary "cells [dict get $counts all]"
puts $summary "logic_cells [dict get $counts logic]"
puts $summary "flops [dict get $counts flops]"
puts $summary "macros [dict get $counts macros]"
puts $summary [format "area_um2 %.1f" $area]
foreach flavour {R L SL} {
  puts $summary [format "share_%s %.1f" $flavour [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts $summary [format "worst_slack_ps %.0f" [worst_slack -max]]
close $summary

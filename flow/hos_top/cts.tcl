# Clock trees of the top, with repair behind them

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/report.tcl
source $root/flow/stages/clock.tcl

read_kit_corners {ss ff}
read_db $results/3_place.odb
read_sdc_checked $sdc
set_kit_dont_use
allow_scan_flop_sizing
set_kit_estimates

set block [ord::get_db_block]
set partitions [concat [instances_of hos_bank] [instances_of hos_xbar]]
set core_root [[[lindex $partitions 0] findITerm clk] getNet]
set trunk_cell BUFx12f_ASAP7_75t_R
set delay_cell BUFx4_ASAP7_75t_R

# Latency of a partition's own tree at the slow corner, from its view
proc partition_latency {view} {
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> latency]} {
    error "clock: no clock tree path in $view"
  }
  return $latency
}

proc location_of {iterm} {
  lassign [iterm_location $iterm] x y
  return [list [microns $x] [microns $y]]
}

proc sta_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin_name} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] arrival_max_rise]
}

# The partitions' clock pins leave the root while the tree builder works.
# Left on it, the builder matched the partitions' own trees (320 to 390 ps)
# with delay in every branch of the top's tree: 955 ps at the registers, and
# the derates on those separate branches asked for 6,900 hold cells. Each
# partition gets a feed of its own instead, and the delay that the
# partitions' trees need goes into the root of the top's tree, ahead of all
# its branches.
foreach inst $partitions {
  [$inst findITerm clk] disconnect
}
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
set tree_pins {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_pins [sta_name $iterm]
  }
}

# A feed runs from the root up the strip to the channel above it, along the
# channel and then to the pin, with a buffer every feed_step um
set feed_step 80.0
set xbar_box [[lindex [instances_of hos_xbar] 0] getBBox]
set channel_y [microns [expr {([$xbar_box yMax] + [[[lindex [instances_of hos_bank] 0] getBBox] yMin]) / 2}]]
lassign [location_of [$core_root getFirstOutput]] root_x root_y
foreach inst $partitions {
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  $iterm connect $core_root
  lassign [location_of $iterm] pin_x pin_y
  set corners [list [list $pin_x $pin_y] [list $pin_x $channel_y] [list $root_x $channel_y] [list $root_x $root_y]]
  set load [get_pins $name/clk]
  set stations 0
  set left 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along $left} {$along < $length} {set along [expr {$along + $feed_step}]} {
      set share [expr {$along / $length}]
      set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins $load -location $location \
        -buffer_name clock_feed -net_name clock_feed]
      set load [get_pins [get_full_name $buffer]/A]
      incr stations
    }
    set left [expr {$along - $length}]
  }
  puts "clock: $name fed through $stations buffers"
}
detailed_placement
read_clocked_constraints
estimate_parasitics -placement

# Partition registers and the top's, at the slow corner
proc partition_arrivals {} {
  global partitions bank_lib xbar_lib
  set arrivals {}
  foreach inst $partitions {
    set name [$inst getName]
    set view [expr {[[$inst getMaster] getName] eq "hos_bank" ? $bank_lib : $xbar_lib}]
    dict set arrivals $name [expr {[arrival $name/clk] + [partition_latency $view]}]
  }
  return $arrivals
}

# A chain of count delay buffers ahead of the pins; returns the first
proc add_delay {pin_names count} {
  global delay_cell
  set pins [get_pins [lmap name $pin_names {string map {[ \\[ ] \\]} $name}]]
  set location [location_of [sta::sta_to_db_pin [lindex $pins 0]]]
  set first ""
  for {set index 0} {$index < $count} {incr index} {
    set first [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $pins -location $location \
      -buffer_name clock_delay -net_name clock_delay]]
    set pins [get_pins $first/A]
  }
  return $first
}

set mean [mean_register_latency]
set latest [tcl::mathfunc::max {*}[dict values [partition_arrivals]]]
puts [format "clock: top registers %.1f ps, latest partition %.1f ps" $mean $latest]
set step 20.0
if {$latest > $mean} {
  set first [add_delay $tree_pins 1]
  estimate_parasitics -placement
  set step [expr {[mean_register_latency] - $mean}]
  set count [expr {max(0, int(round(($latest - $mean) / $step)) - 1)}]
  add_delay [list $first/A] $count
  puts [format "clock: %d delay buffers of %.1f ps at the root of the top's tree" [expr {$count + 1}] $step]
  estimate_parasitics -placement
}
set mean [mean_register_latency]
dict for {name total} [partition_arrivals] {
  set count [expr {int(round(($mean - $total) / $step))}]
  if {$count > 0} {
    add_delay [list $name/clk] $count
    puts "clock: $count delay buffers ahead of $name"
  }
}
detailed_placement
estimate_parasitics -placement
report_clocked_stage 4_cts_tree

# Partition clock pins against the top's own registers
set summary [open $results/reports/4_cts_partition_clocks.txt w]
set mean [mean_register_latency]
puts $summary [format "top_register_latency_ss_ps %.1f" $mean]
dict for {name total} [partition_arrivals] {
  puts $summary [format "%s_register_latency_ss_ps %.1f" $name $total]
  puts $summary [format "%s_mismatch_ss_ps %.1f" $name [expr {$total - $mean}]]
}
close $summary
puts [read [set file [open $results/reports/4_cts_partition_clocks.txt]]][close $file]

# Setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_cells [repair_hold $hold_margin $hold_setup_margin]

detailed_placement
optimize_mirroring
check_placement

check_endpoints $results/reports/4_cts_endpoints.txt
check_macros
check_supplies {VDD VSS}
report_clocked_stage 4_cts
set file [open $results/reports/4_cts_summary.txt a]
puts $file "hold_cells $hold_cells"
close $file
save_stage 4_cts
write_verilog $results/4_cts.v

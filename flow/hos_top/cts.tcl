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
# The delay at the root of the top's own tree and of the ring tree is of low
# threshold cells. Built of regular ones, the top's registers slowed from FF
# to SS about as the cells do (417 to 794 ps), more than the partitions'
# feeds and trees, which carry more wire (431 to 747 ps at bank 0), so the
# partitions lay up to 23 ps late at FF once they were matched at SS, and no
# trim could hold bank 0 or 1 within 20 ps at both corners. A low threshold
# cell slows less from FF to SS (BUFx4: 25 to 43 ps, against 30 to 55 ps),
# which brings the top's own tree to the partitions' ratio. Super-low
# threshold cells went 49 ps past it at FF.
set root_delay_cell BUFx4_ASAP7_75t_L
set trim_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set trim_tolerance 6.0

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
# partition is fed from a trunk of its own instead, and the delay that the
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

# One trunk feeds every partition: it rises from the root to the channel
# between the strip and the bank row and runs along it both ways, with a
# buffer every feed_step um. At 80 um the trunk's wires made bank 0's feed 67
# ps faster on extracted wires than on the estimate, and less slowed at SS
# than the top's own tree, which is mostly cells. Each partition's clock pin, a few microns from
# the channel, hangs on the trunk node nearest to it. The trunk is built from
# its ends back to the root, so that each node drives its partitions and the
# next node out, and the crossings between partitions share the trunk up to
# their last common node.
set feed_step 40.0
set xbar_box [[lindex [instances_of hos_xbar] 0] getBBox]
set channel_y [microns [expr {([$xbar_box yMax] + [[[lindex [instances_of hos_bank] 0] getBBox] yMin]) / 2}]]
lassign [location_of [$core_root getFirstOutput]] root_x root_y
set taps [dict create]
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  $iterm connect $core_root
  set pin_x [lindex [location_of $iterm] 0]
  set side [expr {$pin_x < $root_x ? -1 : 1}]
  set node [expr {$side * max(1, int(round(abs($pin_x - $root_x) / $feed_step)))}]
  dict lappend taps $node [$inst getName]/clk
}
set heads {}
foreach side {-1 1} {
  set farthest 0
  foreach node [dict keys $taps] {
    if {$node * $side > $farthest} {
      set farthest [expr {$node * $side}]
    }
  }
  set load {}
  for {set step $farthest} {$step >= 1} {incr step -1} {
    set node [expr {$side * $step}]
    if {[dict exists $taps $node]} {
      lappend load {*}[dict get $taps $node]
    }
    set location [list [expr {$root_x + $node * $feed_step}] $channel_y]
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $load] -location $location \
      -buffer_name clock_trunk -net_name clock_trunk]
    set load [list [get_full_name $buffer]/A]
  }
  lappend heads {*}$load
}
set load $heads
for {set y $channel_y} {$y > $root_y} {set y [expr {$y - $feed_step}]} {
  set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $load] -location [list $root_x $y] \
    -buffer_name clock_trunk -net_name clock_trunk]
  set load [list [get_full_name $buffer]/A]
}
puts "clock: trunk with [llength [get_cells clock_trunk*]] buffers, taps [dict keys $taps]"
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
proc add_delay {pin_names count {cell ""}} {
  global delay_cell
  if {$cell eq ""} {
    set cell $delay_cell
  }
  set pins [get_pins [lmap name $pin_names {string map {[ \\[ ] \\]} $name}]]
  set location [location_of [sta::sta_to_db_pin [lindex $pins 0]]]
  set first ""
  for {set index 0} {$index < $count} {incr index} {
    set first [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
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
  set first [add_delay $tree_pins 1 $root_delay_cell]
  estimate_parasitics -placement
  set step [expr {[mean_register_latency] - $mean}]
  set count [expr {max(0, int(ceil(($latest - $mean) / $step)) - 1)}]
  add_delay [list $first/A] $count $root_delay_cell
  puts [format "clock: %d delay buffers of %.1f ps at the root of the top's tree" [expr {$count + 1}] $step]
  estimate_parasitics -placement
}
# Each partition takes delay buffers one at a time while it lies more than
# half a step ahead of the mean. The last of them, next to the pin, is then
# sized to whichever buffer brings the partition nearest the mean, which
# moves it in steps of a few ps. Whole delay buffers alone left the partitions
# up to 31 ps apart, and counts worked out from one step overshot by 24 ps,
# since each buffer's delay depends on what it drives.
proc trim_partitions {pass} {
  global step trim_tolerance trim_cells
  set mean [mean_register_latency]
  dict for {name total} [partition_arrivals] {
    set count 0
    set last ""
    set untrimmed $total
    while {($mean - $total > 0.5 * $step || ($last eq "" && $mean - $total > $trim_tolerance)) && $count < 40} {
      set last [add_delay [list $name/clk] 1]
      estimate_parasitics -placement
      set total [dict get [partition_arrivals] $name]
      incr count
    }
    if {$last ne ""} {
      set best [get_property [get_cells $last] ref_name]
      set best_error [expr {abs($mean - $total)}]
      foreach master $trim_cells {
        replace_cell [get_cells $last] $master
        estimate_parasitics -placement
        set error [expr {abs($mean - [dict get [partition_arrivals] $name])}]
        if {$error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [get_cells $last] $best
      estimate_parasitics -placement
      set total [dict get [partition_arrivals] $name]
      # One buffer, even at its fastest size, can leave a partition further
      # from the mean than none
      if {$count == 1 && abs($mean - $untrimmed) < abs($mean - $total)} {
        remove_buffers $last
        estimate_parasitics -placement
        set total [dict get [partition_arrivals] $name]
        set last ""
        set count 0
      }
    }
    puts [format "clock: pass %d, %d delay buffers ahead of %s, the last a %s, %.1f ps from the top's mean" \
      $pass $count $name [expr {$last eq "" ? "none" : [get_property [get_cells $last] ref_name]}] [expr {$total - $mean}]]
  }
}
trim_partitions 1
detailed_placement
estimate_parasitics -placement

# The ring node's tree is delayed to the core's mean as well. In the shift
# mode both trees carry scan_clk, and the ring node's outputs and its
# crossings into the core were timed 400 ps early against the core's tree.
proc ring_register_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set ring_root ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_ring_clock_mux\.u_mux$} [$inst getName]]} {
    set ring_root [[$inst findITerm Y] getNet]
  }
}
if {$ring_root eq ""} {
  error "clock: no output net of the ring clock mux"
}
set ring_pins {}
foreach iterm [$ring_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_pins [sta_name $iterm]
  }
}
set mean [mean_register_latency]
set count 0
while {$mean - [ring_register_latency] > 0.5 * $step && $count < 40} {
  set ring_pins [list [add_delay $ring_pins 1 $root_delay_cell]/A]
  estimate_parasitics -placement
  incr count
}
puts [format "clock: %d delay buffers ahead of the ring tree, ring registers %.1f ps against the core's %.1f ps" \
  $count [ring_register_latency] $mean]

# Legalizing the stacked delay buffers (those of the ring tree among them)
# moved the partitions 3 to 34 ps earlier against the top's mean, bank 0 the
# most, and bank 0 reached the routed top 46 ps early at SS; a second pass
# trims them again on the legal places
detailed_placement
estimate_parasitics -placement
trim_partitions 2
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

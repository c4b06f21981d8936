# Flat timing of hos_top with its partitions expanded from their final netlists

set started [clock milliseconds]
set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl
source $root/flow/lib/checks.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat timing: $name is not set"
  }
  return $default
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set session ${mode}_$corner
set out [setting FLAT_OUT]
set top_spef_estimated [setting FLAT_TOP_SPEF_ESTIMATED 0]
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  error "flat timing: FLAT_CLOCKS is $clocks, not propagated or ideal"
}
set clocks_ideal [expr {$clocks eq "ideal"}]
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
file mkdir $out

# The corner picks the check: setup at the slow corner, hold at the fast one
array set side_of {ss max ff min}
array set check_of {max setup min hold}
if {![info exists side_of($corner)] || $mode ni {func shift}} {
  error "flat timing: no check for mode $mode at corner $corner"
}
set side $side_of($corner)
set check $check_of($side)

# Partition instances and the files that describe them
set partitions {u_bank0 hos_bank u_bank1 hos_bank u_bank2 hos_bank u_bank3 hos_bank u_xbar hos_xbar}
set netlist(hos_bank) [setting FLAT_BANK_NETLIST]
set netlist(hos_xbar) [setting FLAT_XBAR_NETLIST]
set netlist(hos_top) [setting FLAT_TOP_NETLIST]
set spef(hos_bank) [setting FLAT_BANK_SPEF]
set spef(hos_xbar) [setting FLAT_XBAR_SPEF]
set spef(hos_top) [setting FLAT_TOP_SPEF]
set sdc [setting FLAT_SDC]

# Every input must be there before anything is read
set inputs [list $sdc]
foreach level {hos_bank hos_xbar hos_top} {
  lappend inputs $netlist($level) $spef($level)
}
set missing {}
foreach file $inputs {
  if {[file readable $file]} {
    puts "flat timing: input $file"
  } else {
    puts "flat timing: MISSING $file"
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  error "flat timing: [llength $missing] inputs missing, first [lindex $missing 0]"
}

# Libraries and netlists
read_kit_liberty $corner
foreach level {hos_bank hos_xbar hos_top} {
  read_verilog $netlist($level)
}
if {![link_design hos_top]} {
  error "flat timing: hos_top did not link"
}

# Each partition must be a module of its own netlist. A module that is not
# defined becomes an empty box, which the timer passes over without a word.
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    error "flat timing: no instance $instance in hos_top"
  }
  if {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    error "flat timing: $instance is not linked to the netlist of $module"
  }
}

# Cells without a timing view may only be fill and taps
set physical_cells {FILLER* TAPCELL* DECAP*}
array set empty_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set master [get_property $cell ref_name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend empty_boxes($master) [get_full_name $cell]
  }
}
if {[array size empty_boxes] > 0} {
  set master [lindex [array names empty_boxes] 0]
  error "flat timing: [array size empty_boxes] cell types have no timing view, such as $master at [lindex $empty_boxes($master) 0]"
}

# Parasitics: the top's own wires, then each partition instance from its level's file
read_spef $spef(hos_top)
foreach {instance module} $partitions {
  read_spef -path $instance $spef($module)
}

# Tie cells drive constants and some adder outputs drive nothing, so neither
# needs a wire. Any other driver without parasitics would be timed as if its
# wire were not there.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set ties 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr ties
  } elseif {[llength $pin] == 1 && [llength [get_pins -of_objects [get_nets -of_objects $pin]]] == 1} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: no driver counts in the annotation report"
}
if {$listed != [llength $unannotated] + $ties + $unloaded} {
  error "flat timing: the annotation report counts $listed drivers without parasitics\
    but lists [expr {[llength $unannotated] + $ties + $unloaded}]"
}
puts "flat timing: [llength $unannotated] drivers without parasitics, $partial partly annotated,\
  besides $ties tie cells and $unloaded outputs that drive nothing"
if {[llength $unannotated] + $partial > $unannotated_limit} {
  error "flat timing: [llength $unannotated] drivers without parasitics and $partial partly annotated\
    (limit $unannotated_limit), such as [lrange $unannotated 0 4]"
}

# Constraints. The port budgets count from the mean clock arrival of the
# registers, as in the top's own sign-off, once the clocks are propagated.
if {!$clocks_ideal} {
  set ::clock_tree_built 1
}
read_sdc_checked $sdc
if {!$clocks_ideal} {
  set_propagated_clock [all_clocks]
}

# Partition instance of a pin, or top
proc region_of {pin_name} {
  set first [lindex [split $pin_name /] 0]
  if {$first in [dict keys $::partitions] && [string first / $pin_name] > 0} {
    return $first
  }
  return top
}

# Path groups by the instance at each end of a crossing, so that a crossing
# path is never hidden behind a worse path to the same endpoint
set top_registers [get_cells * -filter "is_sequential == true"]
set top_starts [concat [all_inputs -no_clocks] $top_registers]
set top_ends [concat [all_outputs] $top_registers]
foreach instance [dict keys $partitions] {
  set output_pins($instance) [get_pins $instance/* -filter "direction == output"]
  set input_pins($instance) [get_pins $instance/* -filter "direction == input"]
}
foreach from [dict keys $partitions] {
  foreach to [dict keys $partitions] {
    if {$from ne $to} {
      group_path -name "$from>$to" -through $output_pins($from) -through $input_pins($to)
    }
  }
  group_path -name "$from>top" -through $output_pins($from) -to $top_ends
  group_path -name "top>$from" -from $top_starts -through $input_pins($from)
}

set wns [sta::worst_slack -$side]
set tns [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]

# The worst path to every endpoint in every group, sorted by start and end region
set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
set classes {}
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set class "[region_of $start]>[region_of $endpoint]"
  set slack [get_property $end slack]
  if {[dict exists $classes $class $endpoint] && [lindex [dict get $classes $class $endpoint] 0] <= $slack} {
    continue
  }
  dict set classes $class $endpoint [list $slack [$end path_group]]
}

# Every partition must be reached by each crossing it has, or part of the
# hierarchy was not timed
set expected {top>top u_xbar>u_xbar top>u_xbar u_xbar>top}
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
  lappend expected $instance>$instance $instance>u_xbar u_xbar>$instance top>$instance $instance>top
}
foreach class $expected {
  if {![dict exists $classes $class]} {
    error "flat timing: no timed path from [string map {> " to "} $class]"
  }
}

# Kind of a crossing, as the summary names it
array set role {top top u_xbar crossbar}
foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
  set role($instance) bank
}
proc kind_of {class} {
  lassign [split $class >] from to
  if {$from eq $to} {
    return "inside $::role($from)"
  }
  return "$::role($from) to $::role($to)"
}
set kind_order {{bank to crossbar} {crossbar to bank} {top to bank} {bank to top} {top to crossbar}
  {crossbar to top} {bank to bank} {inside bank} {inside crossbar} {inside top}}

# Per class: endpoints, failing endpoints, total negative slack, worst path
set rows {}
foreach class [dict keys $classes] {
  set count 0
  set class_failing 0
  set class_tns 0.0
  set worst ""
  dict for {endpoint entry} [dict get $classes $class] {
    lassign $entry slack group
    incr count
    if {$slack < 0} {
      incr class_failing
      set class_tns [expr {$class_tns + $slack}]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $group $endpoint]
    }
  }
  set kind [kind_of $class]
  set rank [lsearch -exact $kind_order $kind]
  lappend rows [list [expr {$rank < 0 ? 99 : $rank}] $kind $class $count $class_failing $class_tns {*}$worst]
}
set rows [lsort -index 2 -dictionary $rows]
set rows [lsort -index 0 -integer $rows]

# Path end objects do not stay valid through a long list, so the worst path
# of a class is found again by its group and endpoint
proc find_worst {group endpoint} {
  set target [get_pins -quiet $endpoint]
  if {[llength $target] == 0} {
    set target [get_ports $endpoint]
  }
  set found [find_timing_paths -path_delay $::side -path_group $group -to $target \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] != 1} {
    error "flat timing: the worst path of group $group to $endpoint is not found again"
  }
  return [lindex $found 0]
}

# Where a path's time goes: up to the last cell of the launching region, across
# the top's wires and repeaters to the first cell of the capturing region, and
# on to the endpoint
proc path_lines {class end} {
  lassign [split $class >] from to
  set points {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] [get_property $pin direction]]
  }
  set last_from -1
  set first_to -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    set region [region_of [lindex $points $i 0]]
    if {$region eq $from && $first_to < 0} {
      set last_from $i
    }
    if {$region eq $to && $first_to < 0 && $i > $last_from} {
      set first_to $i
    }
  }
  set lines {}
  lappend lines [format "    start    %s" [get_full_name [get_property $end startpoint]]]
  lappend lines [format "    end      %s" [get_full_name [get_property $end endpoint]]]
  set arrival [get_property $end arrival]
  set required [get_property $end required]
  if {$from ne $to && $last_from >= 0 && $first_to > $last_from} {
    lassign [lindex $points $last_from] leave_pin leave
    lassign [lindex $points $first_to] enter_pin enter
    lappend lines [format "    %8.1f ps  %s, last cell in %s" $leave $leave_pin $from]
    lappend lines [format "    %8.1f ps  %s, first cell in %s" $enter $enter_pin $to]
    if {$from ne "top" && $to ne "top"} {
      set top_cells 0
      for {set i [expr {$last_from + 1}]} {$i < $first_to} {incr i} {
        if {[lindex $points $i 2] eq "output"} {
          incr top_cells
        }
      }
      lappend lines [format "    %.1f ps between the partitions, through %d cells of the top" [expr {$enter - $leave}] $top_cells]
    }
  }
  lappend lines [format "    arrival %.1f ps, required %.1f ps, slack %.1f ps" $arrival $required [get_property $end slack]]
  return $lines
}

# A partition's own worst slack, from the summary of its last timed stage
proc alone_figure {module} {
  global mode corner check
  set name [expr {$module eq "hos_bank" ? "FLAT_BANK_ALONE" : "FLAT_XBAR_ALONE"}]
  if {$mode ne "func" || ![info exists ::env($name)] || ![file readable $::env($name)]} {
    return ""
  }
  set file [open $::env($name)]
  set text [read $file]
  close $file
  if {[regexp -line "^${check}_${corner}_worst_slack_ps (\\S+)" $text -> slack]} {
    return $slack
  }
  return ""
}

# Status. Timing on estimated top wires or ideal clocks is not a result.
set notes {}
if {$top_spef_estimated} {
  lappend notes "the top's wires are estimated from placement, not extracted"
}
if {$clocks_ideal} {
  lappend notes "the clocks are ideal, so no clock tree is timed at any level"
}
if {$wns < 0} {
  set verdict [format "FAIL %s %s: worst %s slack %.1f ps, %d failing endpoints" $mode $corner $check $wns $failing]
  if {[llength $notes] > 0} {
    append verdict ", and incomplete: [join $notes " and "]"
  }
} elseif {[llength $notes] > 0} {
  set verdict [format "INCOMPLETE %s %s: worst %s slack %.1f ps, but %s" $mode $corner $check $wns [join $notes " and "]]
} else {
  set verdict [format "PASS %s %s: worst %s slack %.1f ps" $mode $corner $check $wns]
}

# Reports
set summary [open $out/$session.txt w]
set digest [open $out/$session.digest w]
set paths [open $out/${session}_paths.rpt w]
puts $summary "Flat timing of hos_top, mode $mode, corner $corner, $check"
puts $summary ""
foreach file $inputs {
  puts $summary "read $file"
}
foreach {instance module} $partitions {
  puts $summary "$instance expanded from $netlist($module), parasitics from $spef($module)"
}
foreach note $notes {
  puts $summary "NOTE: $note"
}
puts $summary "The SRAM has a typical timing view only, so every figure is an estimate."
puts $summary [format "drivers without parasitics %d, partly annotated %d, besides %d tie cells and %d outputs that drive nothing" \
  [llength $unannotated] $partial $ties $unloaded]
foreach clock [all_clocks] {
  puts $summary [format "clock %s period %.0f ps%s" [get_name $clock] [get_property $clock period] \
    [expr {$clocks_ideal ? ", ideal" : ", propagated"}]]
}
puts $summary ""
puts $summary [format "worst_%s_slack_ps %.1f" $check $wns]
puts $summary [format "total_negative_%s_slack_ps %.1f" $check $tns]
puts $summary "failing_${check}_endpoints $failing"
puts $summary ""
puts $summary [format "%-18s %-18s %9s %8s %11s %9s" kind "start>end" endpoints failing "TNS (ps)" "worst (ps)"]
foreach row $rows {
  lassign $row rank kind class count class_failing class_tns slack
  puts $summary [format "%-18s %-18s %9d %8d %11.1f %9.1f" $kind $class $count $class_failing $class_tns $slack]
}

puts $digest [format "%-6s %-3s %-6s %9.1f %11.1f %8d" $mode $corner $check $wns $tns $failing]
puts $summary ""
puts $summary "Worst path of each start and end region. Between two partitions, the time from the last cell"
puts $summary "of one to the first cell of the other holds the top's wires and repeaters and both pin wires."
set kind_worst {}
foreach row $rows {
  lassign $row rank kind class count class_failing class_tns slack group endpoint
  set end [find_worst $group $endpoint]
  puts $summary ""
  puts $summary [format "  %s (%s): slack %.1f ps" $class $kind $slack]
  foreach line [path_lines $class $end] {
    puts $summary $line
  }
  lassign [split $class >] from to
  if {$from eq $to && $from ne "top"} {
    set alone [alone_figure [dict get $partitions $from]]
    if {$alone ne ""} {
      puts $summary [format "    the partition alone: %.1f ps" $alone]
    }
  }
  if {![dict exists $kind_worst $kind] || $slack < [lindex [dict get $kind_worst $kind] 1]} {
    dict set kind_worst $kind [list $class $slack]
  }
  with_output_to_variable text { sta::report_path_end $end }
  puts $paths "$class ($kind)"
  puts $paths $text
}

dict for {kind worst} $kind_worst {
  puts $digest [format "    %-18s %-18s %9.1f" $kind {*}$worst]
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set peak 0
set file [open /proc/self/status]
regexp -line {^VmHWM:\s+([0-9]+) kB} [read $file] -> peak
close $file
set usage [format "run time %.0f s, peak memory %.2f GB" $seconds [expr {$peak / 1048576.0}]]
puts $summary ""
puts $summary $usage
puts $summary $verdict
puts $digest "    $usage"
puts $digest "    $verdict"
close $summary
close $digest
close $paths
puts "flat timing: $usage"
puts "flat timing: $verdict"

if {![string match PASS* $verdict]} {
  exit 1
}

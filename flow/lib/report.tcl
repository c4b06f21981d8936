# Stage reports: timing, area and local utilization

proc report_stage {stage} {
  global results
  set reports $results/reports
  estimate_parasitics -placement

  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary "setup_violations [sta::endpoint_violation_count max]"
  puts $summary [format "core_utilization_pct %.2f" [expr {100 * [core_utilization]}]]
  puts $summary [format "cell_area_um2 %.1f" [cell_area]]
  dict for {key value} [cell_counts] {
    puts $summary "$key $value"
  }
  close $summary
  report_design_area
  puts [read [set file [open $reports/${stage}_summary.txt]]][close $file]
}

# Standard cells with taps (no fill or decap) over the core less the macros
proc core_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] - $macros}]
  return [expr {$cells / $free}]
}

proc cell_area {} {
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$cells / 1e6}]
}

proc cell_counts {} {
  set counts [dict create cells 0 flops 0 clock_gates 0 taps 0 buffers 0 macros 0 R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match SDF* $name] || [string match DFF* $name]} {
      dict incr counts flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Utilization inside a box in um: the cell area within it over the row area
# within it
proc box_utilization {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  lassign [list [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
                [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]] bx0 by0 bx1 by1
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set cells [expr {$cells + [overlap [$inst getBBox] $bx0 $by0 $bx1 $by1]}]
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap [$row getBBox] $bx0 $by0 $bx1 $by1]}]
  }
  if {$rows == 0} {
    return 0
  }
  return [expr {$cells / $rows}]
}

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# Worst slack and total negative slack (ps) of one corner and side
proc corner_slack {corner delay} {
  set ends [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst [expr {$ends eq "" ? 1e30 : 0}]
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  # With no failing end, the worst is the least slack over every path group
  if {$worst == 1e30} {
    set worst [get_property [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0] slack]
  }
  return [list $worst $total [llength $ends]]
}

# Hold at the SRAM inputs at one corner: worst slack and failing pins
proc macro_hold {corner} {
  set macros {}
  foreach master $::macro_masters {
    lappend macros {*}[get_cells -quiet -filter "ref_name == $master"]
  }
  if {[llength $macros] == 0} {
    return {0 0 0}
  }
  set pins [get_pins -of_objects $macros -filter "direction == input"]
  set ends [find_timing_paths -scenes $corner -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1]
  set worst 1e30
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  return [list $worst $failing [llength $ends]]
}

# Stage reports behind the clock tree, at both corners
proc report_clocked_stage {stage {estimate placement}} {
  global results
  set reports $results/reports
  if {$estimate ne "none"} {
    estimate_parasitics -$estimate
  }

  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
    report_clock_skew -setup -corner $corner -digits 1 > $reports/${stage}_skew_$corner.rpt
    report_clock_latency -corner $corner -digits 1 > $reports/${stage}_latency_$corner.rpt
  }

  set summary [open $reports/${stage}_summary.txt w]
  foreach corner {ss ff} {
    foreach {delay side} {max setup min hold} {
      lassign [corner_slack $corner $delay] worst total count
      puts $summary [format "%s_%s_worst_slack_ps %.1f" $side $corner $worst]
      puts $summary [format "%s_%s_total_negative_slack_ps %.1f" $side $corner $total]
      puts $summary "${side}_${corner}_violations $count"
    }
    lassign [macro_hold $corner] worst failing pins
    if {$pins == 0} {
      continue
    }
    puts $summary [format "sram_hold_%s_worst_slack_ps %.1f" $corner $worst]
    puts $summary "sram_hold_${corner}_failing_pins $failing"
  }
  puts $summary [format "core_utilization_pct %.2f" [expr {100 * [core_utilization]}]]
  puts $summary [format "cell_area_um2 %.1f" [cell_area]]
  dict for {key value} [cell_counts] {
    puts $summary "$key $value"
  }
  close $summary
  puts [read [set file [open $reports/${stage}_summary.txt]]][close $file]
}

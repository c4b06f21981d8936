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

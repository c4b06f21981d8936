# Checks that stop a stage

# Any warning while the constraints are read fails: most are a name that
# matches nothing, which would drop the constraint without a trace.
proc read_sdc_checked {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $text]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] warnings in $sdc, first: [lindex $warnings 0]"
  }
}

proc check_unplaced_ports {} {
  set unplaced {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$port getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports unplaced, such as [lrange $unplaced 0 4]"
  }
}

# The timer calls an endpoint unconstrained when its data has no clock, as at
# the first stage of a reset synchronizer. Such an endpoint passes when every
# path to it starts at an input port under set_max_delay and its hold check is
# cut by set_false_path -hold. Anything else that check_setup lists fails.
proc bounded_from_inputs {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return 0
  }
  if {[llength [find_timing_paths -to $pin -path_delay min -unconstrained]] > 0} {
    return 0
  }
  set ends [find_timing_paths -to $pin -path_delay max -unconstrained -unique_paths_to_endpoint \
    -endpoint_path_count 100 -group_path_count 100]
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    if {![$end is_path_delay] || [llength [get_ports -quiet $start]] != 1} {
      return 0
    }
    if {[get_property [get_ports $start] direction] ne "input"} {
      return 0
    }
  }
  return 1
}

# An endpoint reached only from the inputs that a level leaves untimed in
# this mode (untimed_inputs in its settings, the scan inputs at the top)
proc reached_from_untimed_inputs {pin_name} {
  global untimed_inputs
  if {![info exists untimed_inputs]} {
    return 0
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return 0
  }
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    set name [get_full_name $start]
    if {[llength [get_ports -quiet $name]] != 1} {
      return 0
    }
    set matched 0
    foreach pattern $untimed_inputs {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      return 0
    }
  }
  return 1
}

proc check_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report.raw
  set file [open $report.raw]
  set lines [split [read $file] "\n"]
  close $file
  file delete $report.raw

  set kind ""
  set bounded {}
  set untimed {}
  set faults {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "unconstrained endpoint*" $kind] && [bounded_from_inputs $item]} {
      lappend bounded $item
    } elseif {[string match "unconstrained endpoint*" $kind] && [reached_from_untimed_inputs $item]} {
      lappend untimed $item
    } else {
      lappend faults "$item ($kind)"
    }
  }

  set file [open $report w]
  foreach fault $faults {
    puts $file "unconstrained: $fault"
  }
  foreach item $bounded {
    puts $file "bounded from inputs: $item"
  }
  foreach item $untimed {
    puts $file "reached only from untimed inputs: $item"
  }
  close $file
  if {[llength $faults] > 0} {
    error "timing: [llength $faults] unconstrained endpoints or unclocked registers, such as [lindex $faults 0], see $report"
  }
  puts "timing: every endpoint constrained, [llength $bounded] of them by set_max_delay from inputs,\
    [llength $untimed] reached only from inputs untimed in this mode"
}

# Inside the core, on the manufacturing grid, fixed and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at $x $y is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  return [llength $boxes]
}

# Every supply pin on its net, and each net's grid in one piece. Before
# legalization the cells are off the rails, so only the grid is traced.
proc check_supplies {nets {legal 1}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "supplies: [llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net $nets {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Clock tree helpers: SRAM clock pins and the tree's nets

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers, so their clock pins leave the net until the register
# tree stands. Returns instance and pin names.
proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] SRAM clock pins taken off for the tree"
  return $detached
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the built tree that carry the clock without inversion, each with the
# place and late arrival (ps) of its driver pin.
proc tree_nets {root_net} {
  set found {}
  set queue [list [list $root_net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && !$inverted} {
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      lappend found [list $net [iterm_location $driver] $arrival]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName] -> kind]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    }
  }
  if {[dict exists $seen [$root_net getName]] && [llength $found] == 0} {
    error "clock: no nets found below [$root_net getName]"
  }
  return $found
}

proc mean_register_latency {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $::macro_masters $::block_masters]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Hangs each detached SRAM clock pin, behind a buffer of buffer_delay ps, on
# the tree net whose driver is clocked closest to lead ps before the
# registers' mean. Each um between the driver
# and the pin counts as one ps of error, so that no SRAM takes a long branch.
proc hang_macro_clocks {detached root_name lead {buffer_master BUFx4f_ASAP7_75t_R} {buffer_delay 20.0}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set mean [mean_register_latency]
  set target [expr {$mean - $lead - $buffer_delay}]
  set candidates [tree_nets [$block findNet $root_name]]
  puts [format "clock: register latency %.1f ps at the slow corner, SRAM target %.1f ps" $mean $target]

  foreach item $detached {
    lassign $item inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [iterm_location $iterm] x y
    set best ""
    set best_cost 1e30
    foreach candidate $candidates {
      lassign $candidate net place arrival
      lassign $place net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($unit)}]
      set cost [expr {abs($arrival - $target) + $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $arrival $distance]
      }
    }
    if {$best eq ""} {
      error "clock: no tree net for $inst_name"
    }
    lassign $best net arrival distance
    $iterm connect $net
    # The SRAM's clock pin hangs behind a buffer of its own. Hung on the net
    # directly, its load slowed one branch by 60 ps, and the port registers
    # under it fell outside the spread allowed at the ports.
    lassign [iterm_location $iterm] x y
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name sram_clock -net_name sram_clock
    puts [format "clock: %s/%s on %s, driver at %.1f ps, %.1f um away" $inst_name $pin_name [$net getName] $arrival $distance]
  }
  estimate_parasitics -placement

  # The buffer and its wires take more than buffer_delay: at SS the buffer
  # alone took 63 ps into the SRAM's clock pin, so the SRAMs led the
  # registers' mean by about 15 ps instead of lead, and at FF they came after
  # the write data's registers (hold cells on most write-data bits). Each SRAM
  # is therefore hung again, on the net whose driver is clocked its measured
  # buffer-and-wire delay ahead of the pin's target.
  set pin_target [expr {$mean - $lead}]
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach item $detached {
      lassign $item inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set buffer_input [[[$iterm getNet] getFirstOutput] getInst]
      set input [$buffer_input findITerm A]
      set net [$input getNet]
      set driver [$net getFirstOutput]
      set driven [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set reached [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
      set offset [expr {$reached - $driven}]
      set target [expr {$pin_target - $offset}]
      lassign [iterm_location $iterm] x y
      set best ""
      set best_cost 1e30
      foreach candidate $candidates {
        lassign $candidate candidate_net place arrival
        lassign $place net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($unit)}]
        set cost [expr {abs($arrival - $target) + $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $candidate_net $arrival $distance]
        }
      }
      lassign $best best_net arrival distance
      puts [format "clock: pass %d, %s/%s at %.1f ps against %.1f, buffer and wires %.1f ps" \
        $pass $inst_name $pin_name $reached $pin_target $offset]
      if {[$best_net getName] ne [$net getName]} {
        $input disconnect
        $input connect $best_net
        puts [format "clock: %s/%s moved to %s, driver at %.1f ps, %.1f um away" \
          $inst_name $pin_name [$best_net getName] $arrival $distance]
      }
    }
    estimate_parasitics -placement
  }
  foreach item $detached {
    lassign $item inst_name pin_name
    set reached [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    puts [format "clock: %s/%s at %.1f ps, %.1f ps ahead of the registers' mean" \
      $inst_name $pin_name $reached [expr {$mean - $reached}]]
  }
}

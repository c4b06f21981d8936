# Repeaters of the channel corridor in the strip east of the crossbar

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets between a bank pin and a pin on the crossbar's east edge. Each runs
# down from the bank to the height of its crossbar pin and then west, and
# gets a repeater every spacing (dbu) along that path. Neighbouring nets
# shift their repeaters by up to stagger (dbu) along the path, so that one
# column of repeaters doesn't pile up at the same x. Repeaters are added from
# the load back towards the driver. Repair leaves the nets alone: it put
# buffers over the crossbar, which legalizing then pushed into the rows under
# it. Returns the new instances.
proc add_corridor_repeaters {buffer_master spacing stagger} {
  set block [ord::get_db_block]
  set xbar [lindex [instances_of hos_xbar] 0]
  set east_edge [[$xbar getBBox] xMax]

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    set bank_pin ""
    set xbar_pin ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "hos_bank"} {
        set bank_pin $iterm
      } elseif {[$iterm getInst] eq $xbar && [lindex [iterm_centre $iterm] 0] >= $east_edge - [dbu 0.5]} {
        set xbar_pin $iterm
      }
    }
    if {$bank_pin ne "" && $xbar_pin ne ""} {
      lappend nets [list [lindex [iterm_centre $xbar_pin] 1] $bank_pin $xbar_pin]
    }
  }

  set repeaters {}
  set index 0
  foreach item [lsort -integer -index 0 $nets] {
    lassign $item y bank_pin xbar_pin
    lassign [iterm_centre $bank_pin] bank_x bank_y
    # Bank 1's westmost pins lie over the crossbar; their wires come down just east of it
    set bank_x [expr {max($bank_x, $east_edge + [dbu 1.0])}]
    set drop [expr {$bank_y - $y}]
    set run [expr {$bank_x - $east_edge}]
    set length [expr {$drop + $run}]
    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    set shift [expr {(($index % 8) - 3.5) / 3.5 * $stagger}]
    set steps [lmap step [lseq_count $count] {expr {$step * $length / ($count + 1)}}]
    if {[$bank_pin isOutputSignal]} {
      set load $xbar_pin
    } else {
      set load $bank_pin
      set steps [lreverse $steps]
    }
    # Steps count from the crossbar pin along the path, nearest the load first
    set pins [sta_pin $load]
    set path [list $load]
    foreach step $steps {
      set along [expr {max(0, min($length, $step + $shift))}]
      if {$along <= $run} {
        set location [list [expr {$east_edge + $along}] $y]
      } else {
        set location [list $bank_x [expr {$y + $along - $run}]]
      }
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins \
        -location [lmap value $location {microns $value}] -buffer_name corridor -net_name corridor]
      set pins [get_pins [get_full_name $buffer]/A]
      set repeater [$block findInst [get_full_name $buffer]]
      lappend path [$repeater findITerm A] [$repeater findITerm Y]
      lappend repeaters $repeater
    }
    foreach iterm $path {
      [$iterm getNet] setDoNotTouch 1
    }
    incr index
  }
  puts "place: [llength $repeaters] corridor repeaters on [llength $nets] channel nets, one every [microns $spacing] um"
  return $repeaters
}

# 1 to count
proc lseq_count {count} {
  set values {}
  for {set value 1} {$value <= $count} {incr value} {
    lappend values $value
  }
  return $values
}

# Top cells that talk to banks 0 and 1 directly, as {iterm at the bank, iterm
# at the top cell} pairs: the commit, request and offer buses and credits,
# without the channels to the crossbar and the scan ports
proc west_bus_pins {} {
  set pairs {}
  foreach bank [lrange [instances_of hos_bank] 0 1] {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {[string match channel_* [[$iterm getMTerm] getName]] || [string match scan_* [[$iterm getMTerm] getName]]} {
        continue
      }
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
          || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![[[$other getInst] getMaster] isBlock]} {
          lappend pairs [list $iterm $other]
        }
      }
    }
  }
  return $pairs
}

# Repeaters every spacing (dbu) on the nets between banks 0 and 1 and the
# top's cells. Each net rises from its top cell to the channel over the
# crossbar at channel_y, runs west along it and rises again to the bank's
# pin. Returns the new instances.
proc add_bus_repeaters {pairs buffer_master spacing channel_y} {
  set block [ord::get_db_block]
  set repeaters {}
  foreach pair $pairs {
    lassign $pair bank_pin top_pin
    lassign [iterm_centre $bank_pin] bank_x bank_y
    lassign [iterm_centre $top_pin] top_x top_y
    set corners [list [list $top_x $top_y] [list $top_x $channel_y] [list $bank_x $channel_y] [list $bank_x $bank_y]]
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {int(ceil(double($length) / $spacing)) - 1}]
    if {$count < 1} {
      continue
    }

    # Distances from the top cell, nearest the load first
    set steps [lmap step [lseq_count $count] {expr {$step * $length / ($count + 1)}}]
    if {[$bank_pin isInputSignal]} {
      set load $bank_pin
      set steps [lreverse $steps]
    } else {
      set load $top_pin
    }
    set pins [sta_pin $load]
    set path [list $load]
    foreach step $steps {
      set left $step
      foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$left <= $leg || $to eq [lindex $corners end]} {
          set share [expr {$leg > 0 ? min(1.0, double($left) / $leg) : 0.0}]
          set location [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
          break
        }
        set left [expr {$left - $leg}]
      }
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins \
        -location [lmap value $location {microns $value}] -buffer_name bus -net_name bus]
      set pins [get_pins [get_full_name $buffer]/A]
      set repeater [$block findInst [get_full_name $buffer]]
      lappend path [$repeater findITerm A] [$repeater findITerm Y]
      lappend repeaters $repeater
    }
    foreach iterm $path {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  puts "place: [llength $repeaters] repeaters on [llength $pairs] nets to banks 0 and 1, one every [microns $spacing] um"
  return $repeaters
}

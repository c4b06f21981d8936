# Repeater stations in the channels between banks

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A two-pin net from or to a partition pin whose ends lie on either side of a
# channel between banks gets a buffer in the middle of each channel that it
# crosses. The nets are ranked by the x of their driver and take heights in
# that order, spread over span (dbu) above the banks' lower edge, so that
# their wires run straight over the banks on M6 from station to station.
proc add_repeater_stations {buffer_master span} {
  set block [ord::get_db_block]
  set banks [instances_of hos_bank]
  set channels {}
  for {set index 0} {$index < [llength $banks] - 1} {incr index} {
    set west [[[lindex $banks $index] getBBox] xMax]
    set east [[[lindex $banks [expr {$index + 1}]] getBBox] xMin]
    lappend channels [expr {($west + $east) / 2}]
  }
  set bottom [expr {[[[lindex $banks 0] getBBox] yMin] + [dbu 2.16]}]

  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$net getITerms] driver load
    if {[$load isOutputSignal]} {
      lassign [list $load $driver] driver load
    }
    if {![$driver isOutputSignal] || [$load isOutputSignal]} {
      continue
    }
    if {![[[$driver getInst] getMaster] isBlock] && ![[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set from [iterm_x $driver]
    set to [iterm_x $load]
    set crossed {}
    foreach x $channels {
      if {($from < $x && $x < $to) || ($to < $x && $x < $from)} {
        lappend crossed $x
      }
    }
    if {[llength $crossed] == 0} {
      continue
    }
    # Stations are added from the load back towards the driver
    set crossed [lsort -integer $crossed]
    if {$from < $to} {
      set crossed [lreverse $crossed]
    }
    lappend crossings [list $from $load $crossed]
  }

  set crossings [lsort -integer -index 0 $crossings]
  set count [llength $crossings]
  set index 0
  set stations {}
  foreach crossing $crossings {
    lassign $crossing from load crossed
    set y [microns [expr {$bottom + ($index + 0.5) * $span / $count}]]
    set pins [sta_pin $load]
    foreach x $crossed {
      set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins \
        -location [list [microns $x] $y] -buffer_name station -net_name station]
      set pins [get_pins [get_full_name $buffer]/A]
      lappend stations [$block findInst [get_full_name $buffer]]
    }
    incr index
  }
  puts "place: [llength $stations] repeater stations on $count nets across the channels between banks"
  return $stations
}

# Post-route ECO of the top, a scripted stage on the ECO stage's database.
#
# Slew: the repairs before routing left long nets with weak drivers: the scan
# enables behind repair's own buffers, hold cells that drive a long wire, and
# the last leg of the channels into the crossbar. The repairs never saw the
# scan enables' slews, which the functional mode's constants hide. Every pin
# above mend_slew_share of its limit gets a buffer: one at the centre of each
# group of its loads, beside a partition's pin, or halfway along any other
# net with one load.
#
# Hold: sign-off's extraction read the hold of the input ports about 5 ps
# below this flow's, so the input delays run again, and each register input
# that still misses its margin gets a delay cell of its own. A register input
# whose worst hold path starts at an input port is held to
# mend_port_hold_margin rather than mend_hold_margin where its setup allows a
# whole delay cell, and a port's buffer grows for it only where the port keeps
# 10 ps more setup than the other repairs leave. Flat timing counts the ports
# from the mean of every register, the partitions' included. After the clock
# match below the partitions lie within 6 ps of the top's mean at FF, the
# crossbar 9 ps early, so that mean lies about 4 ps before the top's own, and
# the port margin is 3 ps above the register margin.
#
# Ports: every input port meets a buffer again where setup repair took it out.
#
# Setup: what the buffers and delay cells cost is won back by sizes alone,
# with mend_setup_margin ps in hand, since sign-off read setup about 4 ps
# below this flow's extraction.
#
# Cells that stand stay where they are: only new and resized cells are placed,
# and only the nets on them are routed again.

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/report.tcl
source $root/flow/hos_top/corridor.tcl
source $root/flow/lib/scan.tcl

open_clocked_stage 5_2_eco
set_routing_layers -signal $signal_layers -clock $signal_layers
read_spef $results/5_2_eco.spef
read_clocked_constraints
read_spef $results/5_2_eco.spef
report_clocked_stage 5_2_mend_before none

set block [ord::get_db_block]

# Pins over share of their slew limit at the slow corner, as a list of
# {instance pin} pairs. The limit of a partition's pin is its view's. Ports
# are counted and left out: every port has its buffer, and the outputs carry
# the layout's own tighter limit. The test inputs are let go for the count,
# since the constants that the functional mode puts on them would hide the
# slews of the scan enable nets, which still switch in the shift mode.
proc slew_violators {share report} {
  global kit_slew_limit
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  set_max_transition [expr {$share * $kit_slew_limit}] [current_design]
  report_check_types -max_slew -violators -scenes ss > $report
  set_max_transition $kit_slew_limit [current_design]
  set_case_analysis 0 $test_inputs
  set pins {}
  set ports 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line - inst pin]} {
      lappend pins [list $inst $pin]
    } elseif {[regexp {^[^/ ]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line]} {
      incr ports
    } elseif {[regexp {VIOLATED} $line]} {
      close $file
      error "mend: unread line in $report: $line"
    }
  }
  close $file
  puts "mend: [llength $pins] pins and $ports ports over [expr {round($share * 100)}]% of the slew limit ([file tail $report])"
  return $pins
}

# Partition inputs whose slew is over mend_block_slew ps. A view's own limit
# is the first cell's inside (190 to 300 ps at the crossbar), which the count
# above can't hold to a share, so the partitions' pins have this bound of
# their own.
proc block_slews {} {
  global mend_block_slew
  set block [ord::get_db_block]
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {[string is double -strict $slew] && $slew > $mend_block_slew} {
          lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set_case_analysis 0 $test_inputs
  puts "mend: [llength $pins] partition pins over $mend_block_slew ps"
  return $pins
}

# The group (fence) of an instance, or "" for none
proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [string match _0000000000000000_* $group]} {
    return ""
  }
  return $group
}

# The fence of the region that holds a point (dbu), or ""
proc fence_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach group [$region getGroups] {
          return $group
        }
      }
    }
  }
  return ""
}

# A new cell joins the fence of the first of its loads that has one, else its
# driver's, else the fence around its place, since legalizing keeps a cell
# that is outside a fence out of it
proc join_fence {inst} {
  set fence ""
  set driver ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] && $fence eq ""} {
        set fence [fence_of [$other getInst]]
      } elseif {![$iterm isOutputSignal] && [$other isOutputSignal]} {
        set driver [fence_of [$other getInst]]
      }
    }
  }
  if {$fence eq ""} {
    set fence $driver
  }
  if {$fence eq ""} {
    lassign [$inst getLocation] x y
    set fence [fence_at $x $y]
  }
  if {$fence ne ""} {
    $fence addInst $inst
  }
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Buffers on the nets of the pins over share of their limit. A net keeps
# its driver; each group of at most mend_group loads gets a buffer at its
# centre, and a net with one load gets one halfway. Loads with under
# mend_setup_floor ps of setup slack are left alone. Returns the buffers.
proc mend_slew {share} {
  global mend_buffer mend_driver mend_small_drivers mend_group mend_setup_floor mend_pin_step results
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pair [concat [slew_violators $share $results/reports/5_2_mend_slew_before.rpt] [block_slews]] {
    lassign $pair inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "mend: no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
  }

  set buffers {}
  set skipped 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] > 0 || $driver eq "" || [llength $loads] == 0} {
      puts "mend: $name left alone: a port, or no driver or load"
      incr skipped
      continue
    }
    set tight ""
    foreach iterm $loads {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {[string is double -strict $slack] && $slack < $mend_setup_floor} {
        set tight "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has [format %.1f $slack] ps of setup slack"
      }
    }
    if {$tight ne ""} {
      puts "mend: $name left alone: $tight"
      incr skipped
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      # A partition's pin gets its buffer beside it, mend_pin_step um out
      # from the partition's edge that the pin lies on, past the halo that
      # keeps cells off the partition: the buffer's input takes the kit's
      # limit, above the pin's. Stepped towards the driver instead, a pin on
      # the crossbar's east edge with its driver to the west had its buffer
      # put inside the crossbar, and legalized 30 um from the pin.
      lassign [iterm_centre [lindex $loads 0]] x1 y1
      set box [[[lindex $loads 0] getInst] getBBox]
      set step [dbu $mend_pin_step]
      set edges [list [list [expr {$x1 - [$box xMin]}] [expr {$x1 - $step}] $y1] \
        [list [expr {[$box xMax] - $x1}] [expr {$x1 + $step}] $y1] \
        [list [expr {$y1 - [$box yMin]}] $x1 [expr {$y1 - $step}]] \
        [list [expr {[$box yMax] - $y1}] $x1 [expr {$y1 + $step}]]]
      lassign [lindex [lsort -real -index 0 $edges] 0] - x y
      set groups [list [list $x $y $loads]]
    } elseif {[string match HB* [[[$driver getInst] getMaster] getName]]} {
      # A delay cell (an input port's buffer grown for hold) drives little
      # wire: one buffer beside it takes every load. Put at the loads'
      # centre, one left a ring input's delay cell driving 89 um at 410 ps.
      lassign [iterm_centre $driver] x0 y0
      lassign [group_centre $loads] x1 y1
      set groups [list [list [expr {$x0 + ($x1 - $x0) * 0.1}] [expr {$y0 + ($y1 - $y0) * 0.1}] $loads]]
    } elseif {[llength $loads] == 1} {
      lassign [iterm_centre $driver] x0 y0
      lassign [iterm_centre [lindex $loads 0]] x1 y1
      set groups [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $loads]]
    } else {
      set sinks [lmap iterm $loads {concat [list $iterm] [iterm_centre $iterm]}]
      set groups {}
      foreach group [split_sinks $sinks $mend_group] {
        set members [lmap sink $group {lindex $sink 0}]
        lappend groups [concat [group_centre $members] [list $members]]
      }
    }
    # A small buffer left by repair drives the groups' buffers from the old
    # place. It grows for a single group too: a BUFx2 on scan_en drove one
    # group's buffer 1.2 ps over the slew limit.
    set driver_inst [$driver getInst]
    if {[lsearch -exact $mend_small_drivers [[$driver_inst getMaster] getName]] >= 0} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver_inst getName]]] $mend_driver
    }
    set new_nets [list $net]
    foreach group $groups {
      lassign $group x y members
      set pins [lmap iterm $members {sta_pin $iterm}]
      set buffer [insert_buffer -buffer_cell $mend_buffer -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name mend_slew -net_name mend_slew]
      set inst [$block findInst [get_full_name $buffer]]
      lappend buffers $inst
      join_fence $inst
      lappend new_nets [[$inst findITerm Y] getNet]
    }
    if {$held} {
      foreach new_net $new_nets {
        $new_net setDoNotTouch 1
      }
    }
  }
  puts "mend: [llength $buffers] buffers on [expr {[dict size $nets] - $skipped}] nets over [expr {round($share * 100)}]% of the slew limit; $skipped nets left alone"
  return $buffers
}

# Every input port meets a buffer; setup repair before routing can take one
# out. Returns the buffers added.
proc mend_port_buffers {} {
  global mend_port_buffer
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffers {}
  set outputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] == 1
      && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
    if {$buffered} {
      continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
      incr outputs
      puts "mend: output [$bterm getName] has no buffer of its own"
      continue
    }
    set box [$bterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set buffer [insert_buffer -buffer_cell $mend_port_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -location $location -buffer_name port_buffer -net_name port_buffer]
    set inst [$block findInst [get_full_name $buffer]]
    join_fence $inst
    lappend buffers $inst
  }
  puts "mend: [llength $buffers] input ports given back their buffer; $outputs outputs without one, left to sign-off's port check"
  return $buffers
}

# A delay cell before each register input that misses hold by its margin, at
# either corner, grown until hold is met; none where it would leave under
# setup_margin ps of setup slack. Only the ends that miss get a cell.
proc mend_hold {register_margin port_margin setup_margin} {
  set block [ord::get_db_block]
  set cells 0
  set short 0
  set skipped 0
  set small 0
  set earlier 0
  foreach corner {ff ss} {
    set ends [find_timing_paths -scenes $corner -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [expr {max($register_margin, $port_margin)}]]
    foreach end $ends {
      set pin [get_property $end endpoint]
      set margin [expr {[get_property [get_property $end startpoint] is_port] ? $port_margin : $register_margin}]
      if {[get_property $pin slack_min] >= $margin} {
        continue
      }
      if {[get_property $pin is_port]} {
        incr skipped
        continue
      }

      # An end without setup for a delay cell (about 30 ps at SS) takes a
      # small buffer (about 15 ps at SS, 8 at FF) where that fits. Past the
      # register margin, a port's end takes a whole delay cell or none. An end
      # without setup even for that takes its delay cell before the last input
      # along the hold path that has the setup for one, so that a setup path
      # that joins the hold path later keeps its time.
      set setup [get_property $pin slack_max]
      set least [expr {[get_property $pin slack_min] < $register_margin ? 15 : 30}]
      if {$setup < $setup_margin + $least} {
        set pin [hold_path_input $end [expr {$setup_margin + 30}]]
        if {$pin eq ""} {
          incr skipped
          continue
        }
        set setup [get_property $pin slack_max]
        incr earlier
      }
      set master [expr {$setup < $setup_margin + 30 ? "BUFx2_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr skipped
        continue
      }
      lassign [iterm_centre $iterm] x y
      # A net held from repair (a channel's bus) is let go for the delay cell
      # alone, and held again with the net that the cell drives
      set net [$iterm getNet]
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      set cell [insert_buffer -buffer_cell $master -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name hold_mend -net_name hold_mend]
      if {$held} {
        $net setDoNotTouch 1
        [[[ord::get_db_block] findInst [get_full_name $cell]] findITerm Y] getNet] setDoNotTouch 1
      }
      incr cells
      if {$master ne "HB1xp67_ASAP7_75t_R"} {
        incr small
        if {[get_property [get_pins [get_full_name $cell]/Y] slack_min] < $margin} {
          incr short
        }
      } elseif {[grow_delay_cell [get_full_name $cell] $margin $setup_margin]} {
        incr short
      }
    }
  }
  puts "hold: $cells delay cells before register inputs ($small of them small buffers, $earlier earlier on the path); $short still short of the margin, $skipped ends left alone"
  return $cells
}

# The last cell input on a hold path, before its end, with setup slack of
# at least setup ps, or "" for none
proc hold_path_input {end setup} {
  set points [lrange [get_property $end points] 1 end-1]
  foreach point [lreverse $points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slack_max] >= $setup} {
      return $pin
    }
  }
  return ""
}

# Clock match on the extracted wires. The clock tree stage trims each
# partition's feed on placement estimates, against the latest register of its
# view; on the extracted top that left the partitions' register means 3 ps
# early to 21 ps late against the top's mean at SS. Here each partition's
# mean (its pin's arrival, and its own registers' mean at the slew of that
# pin, both at the same corner) is held to the top's at SS and FF, by the
# sizes and thresholds of the delay buffers on its own feed, the one change
# that the routed tree allows without new wires.
#
# A partition's own mean comes from its slew table, the register mean for
# each slew at its clock port. Its clock report alone drives that port from
# the SDC's driving cell, and read the crossbar 11.4 ps later at SS than the
# flat timing of the top, and a bank 4 ps later. Matched on those means, the
# partitions' registers lay up to 15 ps before the top's at FF in flat timing,
# which counts the ports from the mean of every register. Read from the slew
# table at the pin's slew, the means fall within 1 ps of flat timing's (2.5
# ps at the crossbar, whose pin the view loads less than its own wires).
#
# A buffer of a lower threshold slows less from FF to SS, so the thresholds
# move a partition's SS mean against its FF mean, and the sizes move both.
# Each partition is held within mend_clock_tolerance ps at both corners where
# the buffers reach, well inside the 20 ps that the specification allows.
set mend_clock_tolerance 2.0
set mend_clock_rounds 24
set trim_cells {}
foreach flavour {R L SL} {
  foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f} {
    lappend trim_cells ${size}_ASAP7_75t_$flavour
  }
}
set partitions [concat [instances_of hos_bank] [instances_of hos_xbar]]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
proc rising_arrival {pin scene} {
  global to_ps
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "clock: no rising arrival of clk at [get_full_name $pin] at $scene"
  }
  return [expr {($early + $late) / 2 * $to_ps}]
}

# The greatest rising slew at a pin at one corner
proc rising_slew {pin scene} {
  global to_ps
  with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text -> least greatest]} {
    error "clock: no rising slew at [get_full_name $pin] at $scene"
  }
  return [expr {$greatest * $to_ps}]
}

# The partitions' slew tables at each corner, from their own extracted
# layouts (the tables that make check-clock reads)
set partition_tables [dict create]
foreach path [split [setting CLOCK_REPORTS ""]] {
  if {$path eq ""} {
    continue
  }
  set text [read [set file [open $path]]][close $file]
  if {![regexp -line {^level (\S+)$} $text -> level] || ![regexp -line {^corner (\S+)$} $text -> corner]} {
    error "clock: no level or corner in $path"
  }
  set table {}
  foreach {line slew mean} [regexp -all -inline -line {^registers_mean_at_port_slew_ps (\S+) (\S+) \S+$} $text] {
    lappend table [list $slew $mean]
  }
  if {[llength $table] < 2} {
    error "clock: no slew table in $path"
  }
  dict set partition_tables $level $corner [lsort -real -index 0 $table]
}

# A partition's register mean at its pin's slew at one corner
proc partition_mean {inst corner} {
  global partition_tables
  set level [[$inst getMaster] getName]
  if {![dict exists $partition_tables $level $corner]} {
    error "clock: no slew table of $level at $corner (CLOCK_REPORTS)"
  }
  set slew [rising_slew [get_pins [$inst getName]/clk] $corner]
  set table [dict get $partition_tables $level $corner]
  for {set index 1} {$index < [llength $table]} {incr index} {
    lassign [lindex $table [expr {$index - 1}]] low_slew low_mean
    lassign [lindex $table $index] high_slew high_mean
    if {$slew >= $low_slew && $slew <= $high_slew} {
      return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
  }
  error "clock: the slew of [format %.1f $slew] ps at [$inst getName]/clk lies outside the slew table of $level at $corner"
}

# The delay buffers that feed only this partition's clock pin, nearest first
proc feed_buffers {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# The mismatches at SS and FF of one partition, as a pair of numbers
proc clock_offsets {inst top_mean} {
  set offsets {}
  foreach corner {ss ff} {
    set pin [get_pins [$inst getName]/clk]
    lappend offsets [expr {[rising_arrival $pin $corner] + [partition_mean $inst $corner] - [dict get $top_mean $corner]}]
  }
  return $offsets
}

proc worst_of {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# What a round minimizes: the sum of the squared mismatches. The worst of the
# two alone stalled where SS and FF stood equal and opposite, since a step
# that brings one in moves the other out a little first.
proc cost_of {offsets} {
  return [tcl::mathop::+ {*}[lmap offset $offsets {expr {$offset * $offset}}]]
}

# Each round times every other master on every buffer of the feed alone, and
# takes the best single change or pair of changes, counting a pair's effect
# as the sum of its parts. One change at a time stalled: a lower threshold
# brings SS in against FF, but it also makes the partition earlier at both,
# which only a smaller size in the same step wins back. The search ends once
# both corners lie within the tolerance, or when no step lowers the cost.
proc mend_clock {tolerance rounds} {
  global partitions trim_cells block_masters
  set top_mean [dict create]
  foreach corner {ss ff} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if {[get_property [get_property $pin instance] ref_name] in $block_masters} {
        continue
      }
      set total [expr {$total + [rising_arrival $pin $corner]}]
      incr count
    }
    dict set top_mean $corner [expr {$total / $count}]
  }
  puts [format "clock: top registers %.1f ps at SS, %.1f ps at FF" [dict get $top_mean ss] [dict get $top_mean ff]]
  set resized 0
  foreach inst $partitions {
    set offsets [clock_offsets $inst $top_mean]
    set worst [worst_of $offsets]
    set chain [feed_buffers $inst]
    puts [format "clock: %s ss %+.1f ff %+.1f ps against the top's mean, %d delay buffers on its feed" \
      [$inst getName] {*}$offsets [llength $chain]]
    set changed {}
    for {set round 0} {$worst > $tolerance && $round < $rounds} {incr round} {
      # Effect of each change alone: {buffer master d_ss d_ff}
      set moves {}
      foreach buffer $chain {
        set master [[$buffer getMaster] getName]
        foreach candidate $trim_cells {
          if {$candidate eq $master} {
            continue
          }
          replace_cell [get_cells [$buffer getName]] $candidate
          lassign [clock_offsets $inst $top_mean] ss ff
          lappend moves [list $buffer $candidate [expr {$ss - [lindex $offsets 0]}] [expr {$ff - [lindex $offsets 1]}]]
          replace_cell [get_cells [$buffer getName]] $master
        }
      }
      # Best single change or pair on different buffers, as predicted
      set best {}
      set cost [cost_of $offsets]
      set best_cost [expr {$cost - 0.5}]
      set count [llength $moves]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $moves $i] buffer_i master_i ss_i ff_i
        set predicted [cost_of [list [expr {[lindex $offsets 0] + $ss_i}] [expr {[lindex $offsets 1] + $ff_i}]]]
        if {$predicted < $best_cost} {
          set best [list [lindex $moves $i]]
          set best_cost $predicted
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $moves $j] buffer_j master_j ss_j ff_j
          if {$buffer_j eq $buffer_i} {
            continue
          }
          set predicted [cost_of [list [expr {[lindex $offsets 0] + $ss_i + $ss_j}] \
            [expr {[lindex $offsets 1] + $ff_i + $ff_j}]]]
          if {$predicted < $best_cost} {
            set best [list [lindex $moves $i] [lindex $moves $j]]
            set best_cost $predicted
          }
        }
      }
      if {$best eq {}} {
        break
      }
      # Applied and timed again; a step that times worse than it stood ends the search
      set undo {}
      foreach move $best {
        lassign $move buffer candidate
        lappend undo [list $buffer [[$buffer getMaster] getName]]
        replace_cell [get_cells [$buffer getName]] $candidate
      }
      set trial [clock_offsets $inst $top_mean]
      if {[cost_of $trial] >= $cost} {
        foreach step $undo {
          lassign $step buffer master
          replace_cell [get_cells [$buffer getName]] $master
        }
        break
      }
      set offsets $trial
      set worst [worst_of $offsets]
      foreach move $best {
        lassign $move buffer candidate
        dict set changed [$buffer getName] 1
        puts [format "clock: %s to %s, %s ss %+.1f ff %+.1f ps" [$buffer getName] $candidate [$inst getName] {*}$offsets]
      }
    }
    incr resized [dict size $changed]
  }
  puts "clock: $resized delay buffers resized"
  return $resized
}

# Masters and places before the post-route ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port buffers first, which the input delays may grow; then hold, since its
# delay cells can drive long wires themselves
global_route -start_incremental
set clock_buffers [mend_clock $mend_clock_tolerance $mend_clock_rounds]
set port_buffers [mend_port_buffers]
set delay_cells [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
set cells_before [llength [$block getInsts]]
set mend_port_hold_margin 14
delay_inputs $mend_port_hold_margin [expr {$hold_setup_margin + 10}]
mend_hold $mend_hold_margin $mend_port_hold_margin $hold_setup_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [fence_of $inst] eq ""} {
    join_fence $inst
  }
}
puts "hold: post-route ECO added $hold_cells cells"
set slew_buffers [mend_slew $mend_slew_share]

# A slew buffer speeds up the net behind a delay cell that an input port's
# hold asked for, so the ends that it leaves short of the margin get their
# own delay cells in a second pass
set cells_before [llength [$block getInsts]]
mend_hold $mend_hold_margin $mend_port_hold_margin $hold_setup_margin
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [fence_of $inst] eq ""} {
    join_fence $inst
  }
}
set_dont_use $delay_cells
puts "hold: second pass added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Setup where the port buffers and delay cells took it, by cell sizes and
# thresholds only, so that no buffer goes again
repair_timing -setup -setup_margin $mend_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap

# Only new and resized cells are placed
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement

# The wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "mend: $changed cells new, resized or moved; [dict size $touched] nets routed again"
global_route -end_incremental

set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_stop_file $results/stop_route -output_drc $results/reports/5_2_mend_drc.rpt -verbose 1

set antennas [check_antennas -report_file $results/reports/5_2_mend_antennas.rpt]
puts "antennas: $antennas nets over the ratio after the post-route ECO's route"

check_endpoints $results/reports/5_2_mend_endpoints.txt
check_supplies {VDD VSS}
save_stage 5_2_mend

# Timing after the post-route ECO, after the save because extraction drops the
# router's patches from the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_mend.spef
read_spef $results/5_2_mend.spef
read_clocked_constraints
read_spef $results/5_2_mend.spef
report_clocked_stage 5_2_mend none
slew_violators $mend_slew_share $results/reports/5_2_mend_slew.rpt
block_slews
report_check_types -max_slew -violators -scenes ss > $results/reports/5_2_mend_slew_limit.rpt
set file [open $results/reports/5_2_mend_summary.txt a]
puts $file "clock_buffers_resized $clock_buffers"
puts $file "port_buffers [llength $port_buffers]"
puts $file "slew_buffers [llength $slew_buffers]"
puts $file "hold_cells $hold_cells"
puts $file "cells_placed $changed"
puts $file "nets_routed [dict size $touched]"
close $file

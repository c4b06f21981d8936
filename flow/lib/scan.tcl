# Scan: flop swap, chain stitching by location and the scan enable tree

proc block_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both have QN only, so
# D, CLK and QN keep their nets, and SE joins the scan enable port.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
  if {$left > 0} {
    error "scan: $left flops have no scan twin"
  }
  puts "scan: swapped $swapped flops"
  return $swapped
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in bands of band_height (dbu) up or down the die, each band
# walked in x the other way from the one before.
proc serpentine {flops band_height upward} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set band [expr {$y / $band_height}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band $x $flop]
  }
  set ordered {}
  set previous ""
  set bands {}
  foreach item [lsort -integer -index 0 $keyed] {
    dict lappend bands [lindex $item 0] $item
  }
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend ordered [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Cuts the flops into count stripes of equal size from west to east. Each
# chain runs away from the port edge in the west half of its stripe and back in
# the east half, so that both ends lie near that edge. Chains take the scan
# ports from first_chain on. Each list in together (instance names) stays in
# one piece and in its own order, at the place of its first flop; a
# synchronizer's stages go so, because its first stage must drive nothing but
# the second, and a chain then never ends on it. The chain list goes to
# chain_file as: chain, position, instance.
proc stitch_scan_chains {count port_edge chain_file {first_chain 0} {together {}}} {
  set block [ord::get_db_block]
  set followers [dict create]
  set behind [dict create]
  foreach names $together {
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: no flop $name"
      }
      lappend insts $inst
    }
    dict set followers [lindex $names 0] [lrange $insts 1 end]
    foreach inst [lrange $insts 1 end] {
      dict set behind [$inst getName] 1
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $behind [$inst getName]]} {
      continue
    }
    lappend flops [list [lindex [inst_centre $inst] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set away [expr {$port_edge eq "south"}]

  set list [open $chain_file w]
  puts $list "# chain position instance. SDFH drives QN only, so every stage inverts."
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe {}
    foreach item [lrange $flops $first $last] {
      lappend stripe [lindex $item 1]
    }
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band $away] \
      [serpentine [lrange $stripe $half end] $band [expr {!$away}]]]

    set expanded {}
    foreach flop $order {
      lappend expanded $flop
      if {[dict exists $followers [$flop getName]]} {
        lappend expanded {*}[dict get $followers [$flop getName]]
      }
    }

    set port_index [expr {$first_chain + $chain}]
    set previous [port_net $block "scan_in\[$port_index\]"]
    set position 0
    foreach flop $expanded {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $output connect $previous
      }
      puts $list "$port_index $position [$flop getName]"
      incr position
    }

    # The RTL ties scan_out low; the last flop drives the port instead
    set port [$block findBTerm "scan_out\[$port_index\]"]
    if {$port eq "NULL"} {
      error "scan: no port scan_out\[$port_index\]"
    }
    if {[$port getNet] ne "NULL"} {
      $port disconnect
    }
    $port connect $previous
    lappend lengths [llength $expanded]
  }
  close $list

  # Drop tie cells that now drive nothing
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm [expr {[$inst findITerm H] ne "NULL" ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
  }
  puts "scan: [tcl::mathop::+ {*}$lengths] flops in $count chains of [join $lengths {, }]"
  return $lengths
}

# Splits sinks at the median of their wider side until each group fits a
# buffer, puts a buffer at each group's centre, and repeats on the buffers.
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_sinks [lrange $sorted $half end] $fanout]]
}

proc build_enable_tree {enable_port buffer_master fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer_master]
  set root [port_net $block $enable_port]

  set sinks {}
  foreach iterm [$root getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set group_index 0
    foreach group [split_sinks $sinks $fanout] {
      set name "scan_enable_l${level}_$group_index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      set fence NULL
      foreach sink $group {
        lassign $sink iterm sink_x sink_y
        if {$fence eq "NULL"} {
          set fence [[$iterm getInst] getGroup]
        }
        $iterm disconnect
        $iterm connect $net
        incr x $sink_x
        incr y $sink_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # A buffer outside its sinks' fence would be placed out of their reach
      if {$fence ne "NULL"} {
        $fence addInst $buffer
      }
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input $x $y]
      incr group_index
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "scan: enable tree of $buffers buffers in $level levels"
  return $buffers
}

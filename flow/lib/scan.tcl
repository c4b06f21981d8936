# Scan: flop swap, chain stitching by location with lockup latches, and the scan enable tree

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

# Root of a flop's clock tree: the first cell behind its clock pin that is not
# a buffer, an inverter or a clock gate, or else the clock port
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [$inst getName] has no clock"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        error "scan: clock net [$net getName] of [$inst getName] has no driver"
      }
      return [[lindex $ports 0] getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return [$cell getName]
    }
  }
}

# Clock gate in front of a flop, or the empty string
proc clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return ""
    }
  }
}

# Flops of a run grouped by clock gate, the groups in the order of their
# median place in the run
proc gate_groups {run} {
  set members [dict create]
  set places [dict create]
  set index 0
  foreach inst $run {
    set gate [clock_gate $inst]
    dict lappend members $gate $inst
    dict lappend places $gate $index
    incr index
  }
  set keyed {}
  dict for {gate indices} $places {
    lappend keyed [list [lindex $indices [expr {[llength $indices] / 2}]] $gate]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {dict get $members [lindex $item 1]}]
}

# A latch that is transparent while the clock is low, between the last flop of
# one clock tree and the first of another. It takes the first flop's clock,
# so the value that flop launches reaches the next flop half a period later,
# whatever the trees' insertion delays. It adds no shift cycle and no inversion.
proc add_lockup_latch {block flop data name} {
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  foreach supply {VDD VSS} {
    [$latch findITerm $supply] connect [[$flop findITerm $supply] getNet]
  }
  set box [$flop getBBox]
  $latch setLocation [$box xMax] [$box yMin]
  $latch setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
  }
  return $output
}

# Cuts the flops into count stripes of equal size from west to east. Each
# chain runs away from the port edge in the west half of its stripe and back in
# the east half, so that both ends lie near that edge. Chains take the scan
# ports from first_chain on. Each list in together (instance names) stays in
# one piece and in its own order, at the place of its first flop; a
# synchronizer's stages go so, because its first stage must drive nothing but
# the second, and a chain then never ends on it. The chain list goes to
# chain_file as: chain, position, instance.
#
# Where the flops hang on more than one clock tree (clock_root), the largest
# tree sets the walk from west to east, and every other tree joins it in one
# piece at the median x of its flops. A chain that takes such a piece walks
# each tree's part away from the edge and back in turn, and gets a lockup latch
# wherever it passes from one tree to the next. The latches go to lockup_file
# as: chain, position of the flop before the latch, instance.
proc stitch_scan_chains {count port_edge chain_file {first_chain 0} {together {}} {lockup_file ""}} {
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

  # Clock tree of every scan flop
  set tree_of [dict create]
  set tree_sizes [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set tree [clock_root $inst]
      dict set tree_of [$inst getName] $tree
      dict incr tree_sizes $tree
    }
  }
  dict for {leader insts} $followers {
    foreach inst $insts {
      if {[dict get $tree_of [$inst getName]] ne [dict get $tree_of $leader]} {
        error "scan: [$inst getName] and $leader are kept together but hang on different clock trees"
      }
    }
  }
  set pairs [lsort -index 0 [lmap {tree size} $tree_sizes {list $tree $size}]]
  set trees [lmap pair [lsort -integer -decreasing -index 1 $pairs] {lindex $pair 0}]

  set flops {}
  set tree_xs [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $behind [$inst getName]]} {
      continue
    }
    set tree [dict get $tree_of [$inst getName]]
    set x [lindex [inst_centre $inst] 0]
    lappend flops [list $x [lsearch -exact $trees $tree] $inst]
    dict lappend tree_xs $tree $x
  }

  # Place of each smaller tree in the walk
  set place [dict create]
  foreach tree [lrange $trees 1 end] {
    set xs [lsort -integer [dict get $tree_xs $tree]]
    dict set place $tree [lindex $xs [expr {[llength $xs] / 2}]]
  }
  set keyed {}
  foreach item $flops {
    lassign $item x rank inst
    set key [expr {$rank == 0 ? $x : [dict get $place [lindex $trees $rank]]}]
    lappend keyed [list $key $x $rank $inst]
  }

  # Stable sorts, least significant first: x, tree, place in the walk
  set flops [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]]

  set total [llength $flops]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set away [expr {$port_edge eq "south"}]

  set list [open $chain_file w]
  puts $list "# chain position instance. SDFH drives QN only, so every stage inverts."
  set lockups {}
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]

    # Runs of one clock tree, in the order of the walk
    set runs {}
    set run {}
    set run_rank -1
    foreach item [lrange $flops $first $last] {
      set rank [lindex $item 2]
      if {$rank != $run_rank && [llength $run] > 0} {
        lappend runs $run
        set run {}
      }
      set run_rank $rank
      lappend run [lindex $item 3]
    }
    lappend runs $run

    # Within a tree, the flops behind one clock gate follow each other. Taken
    # by place alone, neighbours on different gates missed hold on the scan
    # input by up to 17 ps at FF, and repair put 10,700 cells in front of the
    # crossbar's scan inputs.
    set order {}
    set direction $away
    foreach run $runs {
      foreach group [gate_groups $run] {
        lappend order {*}[serpentine $group $band $direction]
        set direction [expr {!$direction}]
      }
    }

    set expanded {}
    foreach flop $order {
      lappend expanded $flop
      if {[dict exists $followers [$flop getName]]} {
        lappend expanded {*}[dict get $followers [$flop getName]]
      }
    }

    set port_index [expr {$first_chain + $chain}]
    set previous [port_net $block "scan_in\[$port_index\]"]
    set previous_flop ""
    set position 0
    set chain_lockups 0
    foreach flop $expanded {
      set tree [dict get $tree_of [$flop getName]]
      if {$previous_flop ne "" && $tree ne [dict get $tree_of [$previous_flop getName]]} {
        set name "scan_lockup_${port_index}_$chain_lockups"
        set previous [add_lockup_latch $block $previous_flop $previous $name]
        incr chain_lockups
        lappend lockups [list $port_index [expr {$position - 1}] $name]
      }
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $output connect $previous
      }
      puts $list "$port_index $position [$flop getName]"
      set previous_flop $flop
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

  if {[llength $lockups] > 0 && $lockup_file eq ""} {
    error "scan: [llength $lockups] lockup latches and no file to list them in"
  }
  if {$lockup_file ne ""} {
    set list [open $lockup_file w]
    puts $list "# chain position instance. Each latch follows the flop at position and is transparent while its clock is low."
    foreach lockup $lockups {
      puts $list [join $lockup " "]
    }
    close $list
  }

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
  if {[llength $trees] > 1} {
    set sizes [lmap tree $trees {format "%s %d" $tree [dict get $tree_sizes $tree]}]
    puts "scan: clock trees [join $sizes {, }]; [llength $lockups] lockup latches"
  }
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

# Revision B0 on a copy of the A0 bank's routed database: the patch, then legal
# places, incremental routes, fill and the final database

source [file dirname [info script]]/../flow/hos_bank/setup.tcl
source $root/flow/lib/report.tcl

set patch $::env(ECO_PATCH)

open_clocked_stage a0

# A0 timing on its own extracted wires, for the record
read_spef $results/a0.spef
read_clocked_constraints
read_spef $results/a0.spef
report_clocked_stage a0 none

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Nets that lose or gain a pin, and the cells that the patch adds
set touched_nets [dict create]
set added_cells {}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] $net
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  touch [odb::dbNet_create $block $name]
}

proc new_cell {name master_name} {
  global block db added_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_cells $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# Centre of the placed cells on a cell's nets, or of the given cell
proc place_near {inst {anchor ""}} {
  global added_cells
  set xs {}
  set ys {}
  if {$anchor eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell getPlacementStatus] in {PLACED FIRM LOCKED}} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
  } else {
    lassign [$anchor getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "eco: nothing placed near [$inst getName]"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The register of the A0 netlist whose name shares the longest start with name
proc nearest_register {name} {
  global block
  set best ""
  set best_length -1
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst getName]
    set length 0
    while {$length < [string length $name] && [string index $name $length] eq [string index $other $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $inst
      set best_length $length
    }
  }
  return $best
}

# A new register joins the clock leaf and the scan enable of the A0 register
# nearest by name, sits beside it, and follows it in its scan chain
proc eco_register {name master_name data output} {
  global new_registers
  set sibling [nearest_register $name]
  set inst [new_cell $name $master_name]
  connect $inst D [find_net $data]
  connect $inst QN [find_net $output]
  foreach pin {CLK SE} {
    connect $inst $pin [[$sibling findITerm $pin] getNet]
  }

  # The new register goes into the sibling's chain just before it. It takes
  # over the sibling's scan input, with whatever hold buffers lead there, and
  # the sibling shifts from the new register's QN, a short wire on one leaf.
  set scan_input [$sibling findITerm SI]
  set chain_net [$scan_input getNet]
  touch $chain_net
  $scan_input disconnect
  $scan_input connect [find_net $output]
  connect $inst SI $chain_net
  place_near $inst $sibling
  lappend new_registers [list $name [$sibling getName]]
}
set new_registers {}

proc eco_cell {name master_name connections} {
  set inst [new_cell $name $master_name]
  foreach {pin net} $connections {
    connect $inst $pin [find_net $net]
  }
}

# Every reader of old takes new instead
proc eco_move_loads {old new} {
  set old_net [find_net $old]
  set new_net [find_net $new]
  set moved 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
    incr moved
  }
  touch $old_net
  touch $new_net
  puts "eco: $moved readers of $old moved to $new"
}

proc eco_rewire {inst_name pin net} {
  global block
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  connect $inst $pin [find_net $net]
}

proc eco_remove {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Patch
remove_fillers
global_route -start_incremental
set before [llength [$block getInsts]]

# Setup slack in A0 at the driver of each A0 net that the patch names
proc driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    }
  }
  return ""
}
set file [open $patch]
set patch_text [read $file]
close $file
set a0_slack [dict create]
foreach word [regexp -all -inline {[^\s{}]+} $patch_text] {
  set net [$block findNet $word]
  if {$net ne "NULL" && ![dict exists $a0_slack $word]} {
    dict set a0_slack $word [driver_slack $net]
  }
}

source $patch

# An A0 net on a path with under 12 ps of setup slack, read directly by new
# cells, feeds them through one buffer beside its driver. Each direct reader
# cost such a path its own input and wire: on the bank of release 1.3 two of
# them took 13.7 ps from a read pointer's path to an SRAM address.
set taps 0
foreach net [$block getNets] {
  if {[string match eco_b0_* [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[lsearch -exact $added_cells [$iterm getInst]] >= 0} {
      lappend readers $iterm
    }
  }
  if {$driver eq "" || [llength $readers] == 0} {
    continue
  }
  set first_master [[[[lindex $readers 0] getInst] getMaster] getName]
  if {[llength $readers] == 1 && [string match BUF* $first_master]} {
    continue
  }
  set slack [expr {[dict exists $a0_slack [$net getName]] ? [dict get $a0_slack [$net getName]] : ""}]
  if {$slack eq "" || $slack >= 12} {
    continue
  }
  incr taps
  puts "eco: tap on [$net getName], [llength $readers] new readers, [format %.1f $slack] ps of setup slack in A0"
  set tap_net "eco_b0_tap$taps"
  eco_net $tap_net
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect [find_net $tap_net]
  }
  set tap [new_cell "eco_b0_tap_buffer$taps" BUFx2_ASAP7_75t_R]
  connect $tap A $net
  connect $tap Y [find_net $tap_net]
  place_near $tap [$driver getInst]
}
puts "eco: $taps A0 nets short of setup feed their new readers through a buffer"
foreach inst $added_cells {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    place_near $inst
  }
}

global_connect
puts "eco: [llength $added_cells] cells added, [expr {$before + [llength $added_cells] - [llength [$block getInsts]]}] removed"

# Only the new cells move: the rest is locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Setup repair may buffer the nets that the new cells load and size the new
# cells, but no A0 cell changes, and no clock either
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
set_dont_touch [get_cells [lmap inst $locked {$inst getName}]]
repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unset_dont_touch [get_cells [lmap inst $locked {$inst getName}]]
set repaired {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added_cells $inst] < 0} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  lappend added_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
puts "eco: setup repair added [expr {[llength [$block getInsts]] - $before_repair}] cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every touched net are routed again
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# A new cell on a path with less than 10 ps of setup slack on the global
# routes takes the SLVT flavour of its master, which has the same footprint
# and pins, so nothing moves. The bank's SLVT share stays far under its limit.
estimate_parasitics -global_routing
set faster 0
foreach inst $added_cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  if {[llength $outputs] == 1 && [get_property $outputs slack_max] < 10} {
    replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
    incr faster
  }
}
puts "eco: $faster new cells on paths short of setup take the SLVT flavour"

# Detailed route of the touched nets
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -droute_stop_file $results/stop_route -output_drc $results/reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/reports/eco_antennas.rpt]
puts "antennas: $antennas nets over the ratio after the ECO route"

# Fill, as the A0 flow does
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_supplies {VDD VSS}
save_stage 6_final
write_verilog $results/6_final.v

# Where each new register went: register, and the register that follows it in its chain
set file [open $results/new_registers.txt w]
foreach entry $new_registers {
  puts $file [join $entry " "]
}
close $file

# Timing on extracted wires, after the save because extraction drops the
# router's patches from the database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
read_clocked_constraints
read_spef $results/6_final.spef
report_clocked_stage 6_final none

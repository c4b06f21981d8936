# Placement of the top's own cells in the south strip, and timing at SS

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/scan.tcl
source $root/flow/lib/report.tcl
source [file dirname [info script]]/corridor.tcl

open_top_stage 1_pdn
set_routing_layers -signal $signal_layers -clock $signal_layers
set density 0.6

# Stages of each synchronizer, first to last
set synchronizers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*_sync)\.stage\\?\[([0-9]+)\\?\]} [$inst getName] -> sync stage]} {
    dict set synchronizers $sync $stage [$inst getName]
  }
}
set together {}
dict for {sync stages} $synchronizers {
  lappend together [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
}

# A first spread gives the flop positions that the chains follow. The top's
# scan ports are on the north edge. The ring registers hang on a clock mux and
# tree of their own, so a chain passes to and from them through a lockup latch.
global_placement -density $density -skip_io
stitch_scan_chains $scan_chains north $results/scan_chains.txt $scan_first_chain $together \
  $results/scan_lockups.txt
build_enable_tree scan_en BUFx4_ASAP7_75t_R 32

# Channel nets of banks 1 to 3 run down into the strip and west to the
# crossbar's east edge. Their repeaters are placed along that path and stay
# fixed, so that placement and repair can't gather them elsewhere. They join
# the strip's group, whose fence keeps every other cell out.
set repeaters {}
if {$timing} {
  set repeaters [add_corridor_repeaters $corridor_buffer [dbu $corridor_spacing] [dbu $corridor_stagger]]
  set strip_cells [[ord::get_db_block] findGroup strip_cells]
  foreach repeater $repeaters {
    $strip_cells addInst $repeater
  }
  detailed_placement
}
foreach repeater $repeaters {
  $repeater setPlacementStatus FIRM
}

# A buffer on every port. The gather ports' buffers stand in the rows under
# the crossbar; those of the commit and sort ports join the strip's group.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
set strip_cells [[ord::get_db_block] findGroup strip_cells]
set xbar_east [[[lindex [instances_of hos_xbar] 0] getBBox] xMax]
foreach bterm [[ord::get_db_block] getBTerms] {
  set location [$bterm getFirstPinLocation]
  if {[lindex $location 2] > [dbu 10] || [lindex $location 1] < $xbar_east} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      $strip_cells addInst [$iterm getInst]
    }
  }
}

# Global placement
if {$timing} {
  global_placement -timing_driven -density $density
} else {
  global_placement -density $density
}
save_stage 2_gpl

# The nets between banks 0 and 1 and the top's registers get repeaters along
# the channel over the crossbar, from where placement put the registers.
# Left to repair, they met the banks 250 um away through BUFx2 and BUFx3
# buffers, 173 ps late at global route.
if {$timing} {
  set block [ord::get_db_block]
  set xbar_box [[lindex [instances_of hos_xbar] 0] getBBox]
  set bank_bottom [[[lindex [instances_of hos_bank] 0] getBBox] yMin]
  set bus [add_bus_repeaters [west_bus_pins] $corridor_buffer [dbu $corridor_spacing] \
    [expr {([$xbar_box yMax] + $bank_bottom) / 2}]]
  set strip_cells [$block findGroup strip_cells]
  set strip [lindex [[$block findRegion strip] getBoundaries] 0]
  foreach repeater $bus {
    lassign [$repeater getLocation] x y
    if {$x >= [$strip xMin] && $y <= [$strip yMax]} {
      $strip_cells addInst $repeater
    }
  }
  detailed_placement
  foreach repeater $bus {
    $repeater setPlacementStatus FIRM
  }
}

# Repair. Buffers that repair puts in the strip join its group, since
# legalizing would otherwise push them out of the fence into the rows under
# the crossbar, where 131 of them crowded the gather ports' wires.
proc join_strip {} {
  set block [ord::get_db_block]
  foreach {region_name group_name} {strip strip_cells} {
    set region [$block findRegion $region_name]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set members [$block findGroup $group_name]
    foreach inst [$block getInsts] {
      # A cell in no group has a null group, which prints as a zero address
      set group [$inst getGroup]
      if {($group ne "NULL" && ![string match _0000000000000000_* $group]) || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      # The port buffers keep their places, the gather ports' under the crossbar
      set at_port 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
          set at_port 1
        }
      }
      if {$at_port} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] - [dbu 10] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $members addInst $inst
      }
    }
  }
}
if {$timing} {
  estimate_parasitics -placement
  repair_design
  join_strip
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  join_strip
}

# Legal rows
detailed_placement
optimize_mirroring
check_placement
check_macros
check_supplies {VDD VSS}

save_stage 3_place
write_verilog $results/3_place.v

# Reports, then the endpoint check, which stops the flow on a constraint gap
if {$timing} {
  report_stage 3_place
  check_endpoints $results/reports/3_place_endpoints.txt
} else {
  puts "place: untimed, [cell_counts]"
}

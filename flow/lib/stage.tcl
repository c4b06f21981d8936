# Opening and saving the stages of a partition

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/checks.tcl

proc open_netlist {} {
  global design netlist sdc
  read_kit_lef
  read_kit_liberty ss
  read_verilog $netlist
  link_design $design
  read_sdc_checked $sdc
  set_kit_dont_use
  set_kit_estimates
}

proc open_stage {stage} {
  global results sdc
  read_kit_liberty ss
  read_db $results/$stage.odb
  read_sdc_checked $sdc
  set_kit_dont_use
  set_kit_estimates
}

# A stage behind the clock tree, timed at the slow and the fast corner. The
# constraints are read with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
proc open_clocked_stage {stage} {
  global results
  read_kit_corners {ss ff}
  read_db $results/$stage.odb
  # The first timing update prints the fast libraries' warnings on arcs
  # that some cells lack; it runs here so that they don't count against the SDC.
  set_kit_estimates
  estimate_parasitics -placement
  read_clocked_constraints
  set_kit_dont_use
  allow_scan_flop_sizing
}

# The outputs get a slew limit in the layout only, so that repair buffers the
# long wires from the output registers to the pins; the SDC sets none.
proc read_clocked_constraints {} {
  global sdc output_slew_limit
  set ::clock_tree_built 1
  read_sdc_checked $sdc
  set_propagated_clock [all_clocks]
  set_max_transition $output_slew_limit [all_outputs]
}

# Steps a cell through the delay cells until hold at its output is met,
# taking back a step that leaves less than setup_margin ps of setup slack.
# Returns 1 if the cell is at the largest size and hold still misses.
proc grow_delay_cell {name margin setup_margin} {
  set sizes [lmap size {1 2 3 4} {format HB%dxp67_ASAP7_75t_R $size}]
  set output [get_pins $name/Y]
  set size [lsearch $sizes [get_property [get_cells $name] ref_name]]
  while {[get_property $output slack_min] < $margin && $size < [llength $sizes] - 1} {
    set previous [get_property [get_cells $name] ref_name]
    incr size
    replace_cell [get_cells $name] [lindex $sizes $size]
    if {[get_property $output slack_max] < $setup_margin} {
      replace_cell [get_cells $name] $previous
      return 0
    }
  }
  return [expr {[get_property $output slack_min] < $margin}]
}

# Hold delay for an input that misses hold goes in once, ahead of the
# fan-out: the input buffer itself becomes a delay cell, and where the
# largest one is not enough, delay cells follow it. Repair can pad each
# flop behind the input instead, five of them for each of the crossbar's
# in_data bits. The delay cells are buffers, so every input keeps the
# buffer that the port check asks for.
proc delay_inputs {margin setup_margin} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set most_cells 3
  set ports 0
  set cells 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"
        || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set name [get_full_name [get_cells [$buffer getName]]]
    if {[get_property [get_pins $name/Y] slack_min] >= $margin} {
      continue
    }
    incr ports

    # About the first delay cell's 30 ps at SS must be left for setup
    set chain 0
    lassign [$buffer getLocation] x y
    set unit [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
    while {[grow_delay_cell $name $margin $setup_margin] && $chain < $most_cells
           && [get_property [get_pins $name/Y] slack_max] >= $setup_margin + 30} {
      set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_pins $name/Y]]] \
        -location $location -buffer_name input_delay -net_name input_delay]
      set name [get_full_name $cell]
      incr chain
    }
    incr cells $chain
  }
  puts "hold: $ports inputs delayed at their buffers, with $cells delay cells added"
  return $cells
}

# Hold repair with the kit's delay cells, which the xp rule keeps out of
# every other step. They take fewer cells than buffers for the 50 to 80 ps
# that the input ports and SRAM pins need. No cell goes where it would leave
# less than setup_margin ps of setup slack.
proc repair_hold {margin setup_margin} {
  set delay_cells [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  set before [llength [[ord::get_db_block] getInsts]]
  if {![info exists ::delay_input_hold] || $::delay_input_hold} {
    delay_inputs $margin $setup_margin
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 40
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  set_dont_use $delay_cells
  puts "hold: repair added $added cells"
  return $added
}

# The DEF is what sign-off, the pictures and the other tools read
proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
}

# {width 0.12 pitch 5.4} as -width 0.12 -pitch 5.4
proc dict_options {values} {
  set options {}
  dict for {key value} $values {
    lappend options -$key $value
  }
  return $options
}

# A size from the RTL package
proc package_value {name} {
  global root
  set file [open $root/rtl/hos_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam int $name = (\[0-9\]+);" $text -> value]} {
    error "no $name in hos_pkg.sv"
  }
  return $value
}

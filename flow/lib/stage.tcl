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

# Hold repair with the kit's delay cells, which the xp rule keeps out of
# every other step. They take fewer cells than buffers for the 50 to 80 ps
# that the input ports and SRAM pins need. No cell goes where it would leave
# less than setup_margin ps of setup slack.
proc repair_hold {margin setup_margin} {
  set delay_cells [get_lib_cells -quiet {*/HB?xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  set before [llength [[ord::get_db_block] getInsts]]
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

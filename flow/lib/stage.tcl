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

# Top level of the hit-object store

set design hos_top
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/stage.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set results [setting RESULTS_DIR $root/build/$design]
set netlist [setting NETLIST $root/build/synth/$design/netlist.v]
set sdc [setting SDC $root/constraints/$design.func.sdc]
set pin_order [setting PIN_ORDER $root/constraints/pin_order.csv]
file mkdir $results/reports

# Partition views; without Liberty the stages run untimed
set bank_lef [setting BANK_LEF $root/build/hos_bank/hos_bank.lef]
set xbar_lef [setting XBAR_LEF $root/build/hos_xbar/hos_xbar.lef]
set bank_lib [setting BANK_LIB $root/build/hos_bank/hos_bank_ss.lib]
set xbar_lib [setting XBAR_LIB $root/build/hos_xbar/hos_xbar_ss.lib]
set timing [setting TOP_TIMING 1]

set signal_layers M2-M7

# The functional constraints leave the scan inputs untimed
set untimed_inputs {scan_in*}

# Corridor repeaters: one every corridor_spacing um along each channel net of
# banks 1 to 3, shifted by up to corridor_stagger um between neighbours
set corridor_buffer BUFx12f_ASAP7_75t_R
set corridor_spacing 100.0
set corridor_stagger 6.0

# Clock tree and repair
set clock_max_skew 30
set clock_max_slew 45
set setup_margin 10
set output_slew_limit 60
set hold_margin 5
set hold_setup_margin 10

# Post-route ECO of the routed top (mend.tcl): pins over mend_slew_share of the
# kit's 320 ps slew limit, and partition inputs over mend_block_slew, get
# buffers, one for each group of at most mend_group loads, where the loads
# keep mend_setup_floor ps of setup slack; small buffers that then drive the
# groups' buffers grow to mend_driver. Register inputs under mend_hold_margin
# ps of hold slack get a delay cell each, and sizing wins back setup to
# mend_setup_margin ps.
set kit_slew_limit 320
set mend_slew_share 0.85
set mend_group 8
set mend_setup_floor 15
set mend_buffer BUFx4_ASAP7_75t_R
set mend_driver BUFx6f_ASAP7_75t_R
set mend_small_drivers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set mend_hold_margin 11
# A buffer for a partition's pin stands this far (um) from it, past the 2.16 um halo
set mend_pin_step 3.5
# An input port's buffer, where setup repair took it out
set mend_port_buffer BUFx6f_ASAP7_75t_L
set mend_setup_margin 6
# A partition's input above this slew (ps) gets a buffer beside it. The
# crossbar's inputs have limits down to 197 ps in its view, and at 180 ps
# one channel input that the ECO left alone read 202 ps at sign-off.
set mend_block_slew 170
set routed_stage 5_2_mend

# No design repair on routed wires. On the global routes it found 6,100 long
# wires among the partitions' nets and put 19,000 buffers on them, which could
# only stand in the channels, and the route then overflowed on 55,000 tracks.
set design_repair 0

# Hold waits for the extracted wires of the ECO stage. On the global routes it
# added 3,900 cells for 170 ends, and the incremental route then overflowed.
set global_route_hold 0

# The channels no longer cross the banks, and the global route must end
# without overflow
set global_route_overflow 0

# The top's own chains follow the partitions' on the scan ports
set scan_chains [package_value TOP_OWN_SCAN_CHAINS]
set scan_first_chain [expr {[package_value BANKS] * [package_value BANK_SCAN_CHAINS] + [package_value XBAR_SCAN_CHAINS]}]

# Supply straps: M5 in the strip, M6 across the banks, M7 across the whole die.
# The partitions' outlines and the crossbar's place come from their own files.
source $root/flow/lib/outline.tcl
set strap_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 0.3}
set strap_m6 $top_strap_m6
set strap_m7 {width 0.544 spacing 0.16 pitch 5.4 offset 2.0}

proc read_top_liberty {} {
  global timing bank_lib xbar_lib
  if {$timing} {
    read_kit_liberty ss
    read_liberty $bank_lib
    read_liberty $xbar_lib
  }
}

# The views of one corner, for a session timed at several
proc read_block_liberty {corner scene} {
  global bank_lib xbar_lib
  foreach view [list $bank_lib $xbar_lib] {
    read_liberty -corner $scene [regsub {_ss\.lib$} $view _$corner.lib]
  }
}

proc read_top_constraints {} {
  global timing sdc
  if {$timing} {
    read_sdc_checked $sdc
    set_kit_dont_use
    set_kit_estimates
  }
}

proc open_top_netlist {} {
  global bank_lef xbar_lef netlist design
  read_kit_lef
  read_lef $bank_lef
  read_lef $xbar_lef
  read_top_liberty
  read_verilog $netlist
  link_design $design
  read_top_constraints
}

proc open_top_stage {stage} {
  global results
  read_top_liberty
  read_db $results/$stage.odb
  read_top_constraints
}

# Instances of one master, in the order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

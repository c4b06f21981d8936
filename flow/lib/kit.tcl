# ASAP7 views, corners and estimate settings

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Liberty tag of each corner
array set corner_tag {ss SS tt TT ff FF}

# Threshold flavours, LEF suffix to Liberty name
array set flavour_lib {R RVT L LVT SL SLVT}

set macro_masters {fakeram7_64x256}

# Hardened partitions, at the top
set block_masters {hos_bank hos_xbar}

# DFFHQx4 has no scan twin, so it stays out of every netlist
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4*}

proc read_kit_lef {} {
  global platform macro_masters flavour_lib
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour [array names flavour_lib] {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# With scene set, each file is read for that corner of a multi-corner session
proc read_kit_liberty {corner {scene ""}} {
  global nldm corner_tag flavour_lib macro_masters
  set tag $corner_tag($corner)
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavour [array names flavour_lib] {
    set vt $flavour_lib($flavour)
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$options $nldm/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # The SRAM has one typical view, so its arcs are the same at every corner
  foreach macro $macro_masters {
    read_liberty {*}$options $nldm/$macro.lib
  }
}

proc read_kit_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_kit_liberty $corner $corner
    # A level with hardened blocks reads their views for the same corner
    if {[info procs read_block_liberty] ne ""} {
      read_block_liberty $corner $corner
    }
  }
}

proc set_kit_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
  # SLVT stays out of repairs until a path needs it, to keep its share low
  set_dont_use {*_ASAP7_75t_SL}
}

# Behind the clock tree the scan flops may change size. Only the resizer
# swaps them, for a cell of the same function, and an output register on
# SDFHx1 spent 145 ps on the wire to its pin.
proc allow_scan_flop_sizing {} {
  unset_dont_use [get_lib_cells {*/SDFHx?_ASAP7_75t_R */SDFHx?_ASAP7_75t_L}]
}

proc set_kit_estimates {} {
  global platform
  source $platform/setRC.tcl
  # The platform's clock value (51 ohm/um) is far above M5, which carries the trunks
  set_wire_rc -clock -layer M5
}

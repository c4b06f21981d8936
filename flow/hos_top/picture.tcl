# Picture of the placed or routed top, drawn by OpenROAD's viewer without a display

source [file dirname [info script]]/../lib/kit.tcl
read_kit_lef
read_lef $::env(BANK_LEF)
read_lef $::env(XBAR_LEF)
read_def $::env(PICTURE_DEF)

# Placed: cells, and the partitions by their M1 obstruction. Supplies and
# the upper layers would hide the cells, which show only at 0.25 um a pixel or
# finer. Routed (PICTURE_ROUTED=1): the signal wires on M2 to M7 over the
# cells, without the supply nets, at 0.5 um a pixel.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set settings {
  "Layers/*" false
  "Nets/*" false
  "Instances/*" true
  "Misc/Regions" false
  "Layers/M1" true
  "Misc/Scale bar" true
}
if {$routed} {
  lappend settings "Nets/Signal" true "Nets/Clock" true
  foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend settings "Layers/$layer" true
  }
}
set options {}
foreach {control value} $settings {
  lappend options -display_option [list $control $value]
}
save_image {*}$options -resolution [expr {$routed ? 0.5 : 0.25}] $::env(PICTURE_PNG)

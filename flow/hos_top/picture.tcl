# Picture of the placed top, drawn by OpenROAD's viewer without a display

source [file dirname [info script]]/../lib/kit.tcl
read_kit_lef
read_lef $::env(BANK_LEF)
read_lef $::env(XBAR_LEF)
read_def $::env(PICTURE_DEF)

# Cells, and the partitions by their M1 obstruction. Supplies and the upper
# layers would hide the cells, which show only at 0.25 um a pixel or finer.
set options {}
foreach {control value} {
  "Layers/*" false
  "Nets/*" false
  "Instances/*" true
  "Misc/Regions" false
  "Layers/M1" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
save_image {*}$options -resolution 0.25 $::env(PICTURE_PNG)

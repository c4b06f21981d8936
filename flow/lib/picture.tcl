# Picture of a stage's DEF, drawn by OpenROAD's viewer without a display

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells only, coloured by nothing but their outlines; supplies hide the rest
set options {}
foreach {control value} {
  "Layers/*" false
  "Nets/*" false
  "Instances/*" true
  "Misc/Scale bar" true
} {
  lappend options -display_option [list $control $value]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image {*}$options -resolution $resolution $::env(PICTURE_PNG)

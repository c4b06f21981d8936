# Die, partitions, rows, taps and keep-outs of hos_top

source [file dirname [info script]]/setup.tcl

open_top_netlist

set block [ord::get_db_block]
set banks [instances_of hos_bank]
set xbars [instances_of hos_xbar]
if {[llength $banks] != 4 || [llength $xbars] != 1} {
  error "hos_top needs four hos_bank and one hos_xbar, found [llength $banks] and [llength $xbars]"
}
set xbar [lindex $xbars 0]

# Partition sizes
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set xbar_width [[$xbar getMaster] getWidth]
set xbar_height [[$xbar getMaster] getHeight]

# Partitions are stepped on 0.432 um in x, the least common multiple of the
# site (0.054) and the M5 pitch (0.048), so that their M5 pins stay on the
# top's tracks. In y they follow the rows (0.27 um).
set x_grid [dbu 0.432]
set row_height [dbu 0.27]
set margin [dbu 2.16]
set channel [dbu 12.0]

# Banks west to east, channels of 12 um or less
set bank_step [expr {(($bank_width + $channel) / $x_grid) * $x_grid}]
set xbar_y [dbu $xbar_top_y]
set bank_y [expr {(($xbar_y - $margin + $xbar_height + $channel) / $row_height) * $row_height}]
set core_width [expr {((3 * $bank_step + $bank_width + $x_grid - 1) / $x_grid) * $x_grid}]
set core_height [expr {(($bank_y + $bank_height + $row_height - 1) / $row_height) * $row_height}]
if {$core_width < $xbar_width + 2 * $channel} {
  error "no strip east of the crossbar: core [microns $core_width] um, crossbar [microns $xbar_width] um"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: bank %.3f x %.3f, crossbar %.3f x %.3f um" \
  [microns $bank_width] [microns $bank_height] [microns $xbar_width] [microns $xbar_height]]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), bank channels %.3f um, strip channel %.3f um" \
  [microns $die_width] [microns $die_height] [expr {double($die_width) / $die_height}] \
  [microns [expr {$bank_step - $bank_width}]] [microns [expr {$margin + $bank_y - $xbar_y - $xbar_height}]]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# Crossbar in the south-west corner, banks along the north edge
place_macro -macro_name [$xbar getName] -orientation R0 -exact \
  -location [list [microns $margin] [microns $xbar_y]]
set index 0
foreach bank $banks {
  place_macro -macro_name [$bank getName] -orientation R0 -exact \
    -location [list [microns [expr {$margin + $index * $bank_step}]] [microns [expr {$margin + $bank_y}]]]
  incr index
}
foreach inst [concat $banks $xbars] {
  $inst setPlacementStatus FIRM
}

# Rows and taps. The halo keeps cells 2.16 um off every partition edge.
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# The top's own cells are fenced into the strip east of the crossbar. Buffers
# that repair adds later join no group, and placement keeps every cell outside a
# group out of it, so the channels take repeaters and nothing else.
set strip_top [expr {$xbar_y + $xbar_height}]
set strip [odb::dbRegion_create $block strip]
odb::dbBox_create $strip [expr {$margin + $xbar_width + [dbu $halo]}] $margin \
  [expr {$margin + $core_width}] $strip_top
set strip_cells [odb::dbGroup_create $strip strip_cells]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $strip_cells addInst $inst
  }
}

check_macros
save_stage 1_floorplan

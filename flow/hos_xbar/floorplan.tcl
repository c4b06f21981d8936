source [file dirname [info script]]/setup.tcl
source $root/flow/lib/pins.tcl

open_netlist

# Outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set core_x0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y0 $margin
set core_y1 [expr {$margin + $core_height}]
set m5_spans [strap_spans $strap_m5 $core_x0 $core_x1]

# Banks 0 and 1 lie over the crossbar. Bank 1's channels enter right under
# its channel pins, in its own pin order, so that each wire drops straight
# across the channel between them, and the slices take them inside. The top
# spreads bank 0's channels: bit b of channels 0 and 1 enters at the column of
# the switch slice that takes bit b, the slices in channel-word order from
# west to east, over the rest of the edge. The control pins stand in the
# middle, where the clock reaches both halves alike. Banks 2 and 3 come west
# along the strip into the east edge, bank 3 in the upper half. A bank's pins
# from west to east run from north to south there.
lassign [bank_channel_range] channels_x0 channels_x1
set bank1_x0 [expr {$channels_x0 + [bank_step]}]
set bank1_x1 [expr {$channels_x1 + [bank_step]}]
place_edge_pins [channel_pins in_ {2 3}] north $pin_layer $bank1_x0 $bank1_x1 $m5_spans

set middle [expr {($core_x0 + $core_x1) / 2}]
set control [list {in_credit[0]} {in_credit[1]} {in_credit[2]} {in_credit[3]} clk rst scan_en]
set control_reach 2.0
place_edge_pins $control north $pin_layer [expr {$middle - $control_reach}] [expr {$middle + $control_reach}] $m5_spans
set spread_spans [concat $m5_spans [list [list [expr {$middle - $control_reach - 0.5}] [expr {$middle + $control_reach + 0.5}]] \
  [list [expr {$bank1_x0 - 0.5}] [expr {$bank1_x1 + 0.5}]]]]
place_edge_pins [channel_pins in_ {0 1}] north $pin_layer [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}] $spread_spans

set east {}
foreach bank {3 2} {
  set first [expr {2 * $bank}]
  lappend east {*}[channel_pins in_ [list $first [expr {$first + 1}]]]
  lappend east "in_credit\[$first\]" "in_credit\[[expr {$first + 1}]\]"
}

# East pins on M4 and M6. The M6 tracks under the crossbar's own straps and
# under the top's, which end at this edge, stay free.
set top_spans [strap_spans $top_strap_m6 [expr {$top_core_y0 - $xbar_top_y}] $die_height]
set m6_spans [concat [strap_spans $strap_m6 $core_y0 $core_y1] $top_spans]
place_east_pins $east {M4 M6} $core_y0 $core_y1 [dict create M6 $m6_spans]

# South edge: the lane groups in the register file's order, as the top's pins run
set south {}
set csv [open $pin_order]
while {[gets $csv line] >= 0} {
  if {[regexp {^[0-9]+,south,gather[0-7],([^,]+),} $line -> pin]} {
    lappend south $pin
  }
}
close $csv
place_edge_pins $south south $pin_layer $core_x0 $core_x1 $m5_spans

# Scan ports on M3, at the two ends of each chain's stripe
set stripe [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$core_x0 + ($chain + 0.5) * $stripe}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M3 -pin_size [pin_size M3 y] -location [list [expr {$centre - $stripe / 4}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M3 -pin_size [pin_size M3 y] -location [list [expr {$centre + $stripe / 4}] $die_height] -force_to_die_boundary
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

check_unplaced_ports
save_stage 1_floorplan

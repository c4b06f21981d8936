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

# Each bank's channel pair enters where its wires arrive, in the bank's own
# pin order. Bank 0 lies over the crossbar and its channels come in on the
# north edge under its pins. Banks 1 to 3 send theirs down into the strip east
# of the crossbar and west along it, so they enter the east edge, bank 3 at
# the top. A bank's pins from west to east run from north to south here.
lassign [bank_channel_range] channels_x0 channels_x1
set north [channel_pins in_ {0 1}]
place_edge_pins $north north $pin_layer $channels_x0 $channels_x1 $m5_spans
set control [list {in_credit[0]} {in_credit[1]} clk rst scan_en]
place_edge_pins $control north $pin_layer $channels_x1 [expr {$channels_x1 + 8}] $m5_spans

set east {}
foreach bank {3 2 1} {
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

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/pins.tcl

open_netlist

# Outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# North edge: bit b of all eight channels side by side, so that one slice of
# the switch takes one bit of every channel. The control fields sit in the
# middle, next to the allocator, which halves the reach of each grant.
proc interleaved {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set channel 0} {$channel < 8} {incr channel} {
      lappend bits "$name\[[expr {$channel * $width + $bit}]\]"
    }
  }
  return $bits
}

set data [interleaved in_data 256]
set north [lrange $data 0 1023]
lappend north {*}[interleaved in_valid 1] {*}[interleaved in_stale 1] {*}[interleaved in_group 3]
lappend north clk rst scan_en
lappend north {*}[interleaved in_lane 2] {*}[interleaved in_tag 4] {*}[interleaved in_credit 1]
lappend north {*}[lrange $data 1024 end]

set core_x0 $margin
set core_x1 [expr {$margin + $core_width}]
set m5_spans [strap_spans $strap_m5 $core_x0 $core_x1]
place_edge_pins $north north $pin_layer $core_x0 $core_x1 $m5_spans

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
  place_pin -pin_name "scan_in\[$chain\]" -layer M3 -location [list [expr {$centre - $stripe / 4}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M3 -location [list [expr {$centre + $stripe / 4}] $die_height] -force_to_die_boundary
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

check_unplaced_ports
save_stage 1_floorplan

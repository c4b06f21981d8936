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

# SRAMs: sub-banks 0 and 1 north, 2 and 3 south, even ones west. The west
# column is mirrored so that every pin edge faces the central channel. M4 pin
# tracks lie 0.012 um above multiples of 0.048 um, so the macro origins sit on
# multiples of 0.048 um. The north SRAMs stand four M4 tracks above the south
# ones: stacked without a gap, the wire to each north SRAM's lowest pin, one
# track above the joint, broke the M4 spacing to the south SRAM's obstruction.
set track_step 0.048
set stack_gap [expr {4 * $track_step}]
set south_y [expr {ceil(($margin + $south_height) / $track_step) * $track_step}]
set north_y [expr {$south_y + $macro_height + $stack_gap}]
set west_x $core_x0
set east_x [expr {round(($core_x1 - $macro_width) * 1000) / 1000.0}]
set spots {
  0 {west north MY}
  1 {east north R0}
  2 {west south MY}
  3 {east south R0}
}
foreach macro [get_cells -filter "ref_name == fakeram7_64x256"] {
  set name [get_full_name $macro]
  if {![regexp {u_subbank([0-3])\.} $name -> sub_bank]} {
    error "floorplan: no sub-bank in macro name $name"
  }
  lassign [dict get $spots $sub_bank] column row orientation
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [set ${column}_x] [set ${row}_y]]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# South edge, from west to east: the commit bus toward the write queues, the
# two output channels bit by bit over the channel between the columns, then
# requests, offers, credits, clock and reset.
set commit [concat commit_valid commit_alloc [bus_bits commit_slot 0 8] \
  [bus_bits commit_generation 0 12] [bus_bits commit_mask 0 8] [bus_bits commit_data 0 256]]

set channels [channel_pins channel_ {0 1}]

set control [concat clk rst scan_en [bus_bits channel_credit 0 2] \
  [bus_bits request_valid 0 2] [bus_bits request_release 0 2] [bus_bits request_slot 0 16] \
  [bus_bits request_generation 0 24] [bus_bits request_group 0 6] [bus_bits request_lane 0 4] \
  [bus_bits request_tag 0 8] [bus_bits read_credit 0 4] [bus_bits write_credit 0 4] stale_update \
  [bus_bits offer_valid 0 3] [bus_bits offer_slot 0 24] [bus_bits offer_generation 0 36]]

set spans [strap_spans $strap_m5 $core_x0 $core_x1]
lassign [bank_channel_range] channels_x0 channels_x1
place_edge_pins $commit south $pin_layer $core_x0 $channels_x0 $spans
place_edge_pins $channels south $pin_layer $channels_x0 $channels_x1 $spans
place_edge_pins $control south $pin_layer $channels_x1 $core_x1 $spans

# Scan ports on M3, at the two ends of each chain's stripe
set stripe [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {$core_x0 + ($chain + 0.5) * $stripe}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M3 -pin_size [pin_size M3 y] -location [list [expr {$centre - $stripe / 4}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M3 -pin_size [pin_size M3 y] -location [list [expr {$centre + $stripe / 4}] 0] -force_to_die_boundary
}

# Taps, with rows kept clear around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

check_unplaced_ports
check_macros
save_stage 1_floorplan

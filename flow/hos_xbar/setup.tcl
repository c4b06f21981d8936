# Gather crossbar partition

set design hos_xbar
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/stage.tcl

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/$design/netlist.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/$design.func.sdc"}]
set pin_order $root/constraints/pin_order.csv
file mkdir $results/reports

# Outline
source $root/flow/lib/outline.tcl
set core_width [expr {$xbar_core_sites * $site_width}]
set core_height [expr {$xbar_core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set signal_layers M2-M6
set pin_layer M5

# Supply straps: vertical M5 pairs over the rails, horizontal M6 pairs as the block's pins
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 1.0}

set scan_chains [package_value XBAR_SCAN_CHAINS]
set scan_port_edge north

set place_density 0.62

# Output registers in a band this high (um) under their lane group's pins
set output_band_height 10.8
set gather_widths [dict create gather_valid 1 gather_stale 1 gather_lane [package_value LANE_BITS] \
  gather_tag [package_value TAG_BITS] gather_data [package_value RECORD_BITS]]

# Clock tree
set clock_max_skew 30
set clock_max_slew 45

# Repair after the tree and after global routing
set setup_margin 10
set output_slew_limit 60
set hold_margin 5
set hold_setup_margin 20
set design_repair 1
set global_route_hold 1

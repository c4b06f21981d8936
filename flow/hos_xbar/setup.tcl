# Gather crossbar partition

set design hos_xbar
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/stage.tcl

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/$design/netlist.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/$design.func.sdc"}]
set pin_order $root/constraints/pin_order.csv
file mkdir $results/reports

# Outline: 4700 sites by 212 rows of core, 1.08 um to the die edge on every side
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [expr {4700 * $site_width}]
set core_height [expr {212 * $row_height}]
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

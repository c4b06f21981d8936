# Bank partition, placed four times at the top

set design hos_bank
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/stage.tcl

set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "$root/build/$design"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/$design/netlist.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/$design.func.sdc"}]
file mkdir $results/reports

# Outline and SRAM columns
source $root/flow/lib/outline.tcl
set core_width [expr {$bank_core_sites * $site_width}]
set core_height [expr {$bank_core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set macro_width $bank_macro_width
set macro_height $bank_macro_height
set macro_halo_x $bank_macro_halo_x
set macro_halo_y $bank_macro_halo_y

# Core below the south SRAMs
set south_height 35.0

set signal_layers M2-M5

# Global routing takes 30% of the tracks out of a 12 um square at the pin-edge
# corner of each south SRAM, where the commit bus and the request and offer
# wires turn past the SRAM pins. With every track counted, it left up to 136%
# of what the detailed router could fill at the south-west corner, and the
# router stopped there with 56 violations.
set sram_bottom [expr {$margin + $south_height}]
set west_edge [expr {$margin + $macro_width}]
set east_edge [expr {$margin + $core_width - $macro_width}]
set route_relief {}
foreach edge [list $west_edge $east_edge] {
  lappend route_relief [list [expr {$edge - 6}] [expr {$sram_bottom - 6}] [expr {$edge + 6}] [expr {$sram_bottom + 6}]] \
    {M2 M3 M4 M5} 0.3
}

set pin_layer M5

# Supply straps: vertical M5 pairs, which are also the block's pins
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

set scan_chains [package_value BANK_SCAN_CHAINS]
set scan_port_edge south

set place_density 0.60

# Clock tree. The SRAMs hang on the register tree, clocked sram_clock_lead ps
# ahead of the registers' mean, which takes most of their 50 ps of hold.
set clock_max_skew 30
set clock_max_slew 45
set sram_clock_lead 40

# Repair after the tree and after global routing
set setup_margin 10
set output_slew_limit 60
set hold_margin 5
set hold_setup_margin 0
# The routed ECO takes hold cells off paths within 10 ps of setup and repairs
# hold again 10 ps clear of setup, since the final wires read the commit
# inputs a few ps slower than the ECO does.
set eco_hold_setup_margin 10
set design_repair 1
set global_route_hold 1

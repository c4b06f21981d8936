#!/usr/bin/env tclsh
# Writes constraints/partition_budgets.rst from the clock, the top port budgets and the partition share

set period 909
set uncertainty 30
set ring_period 5000
set scan_period 10000
set partition_share 0.70
set scan_share 0.40
set ring_share 0.45
set partition_output_load 20
# The crossbar's gather outputs keep more of the period inside: their output
# registers sit in the bit slices, up to 230 um from the pins, and the top
# wire from those pins to the gather ports is a few microns long.
set gather_share 0.55

set outside [expr {round($partition_share * $period)}]
set inside [expr {$period - $outside}]
set between_partitions [expr {$period - $uncertainty - 2 * $inside}]
set top_to_partition [expr {$period - $uncertainty - $inside}]
set scan_outside [expr {round($partition_share * $scan_period)}]
set top_scan_outside [expr {round($scan_share * $scan_period)}]
set ring_budget [expr {round($ring_share * $ring_period)}]
set gather_outside [expr {round($gather_share * $period)}]
set gather_inside [expr {$period - $gather_outside}]

# Top ports: interface, ports, direction, clock period, budget outside
set top_ports [list \
  [list "gather responses" "gather_*" out $period 320] \
  [list "gather requests" "sort_valid, sort_handle, sort_lane, sort_tag, sort_release" in $period 365] \
  [list "gather requests" "sort_ready" out $period 365] \
  [list "commit" "commit_valid, commit_update, commit_handle, commit_mask, commit_data" in $period 455] \
  [list "commit" "commit_alloc_ready, commit_update_ready, commit_resp_*" out $period 410] \
  [list "ring" "ring_in_*, ring_node_id" in $ring_period $ring_budget] \
  [list "ring" "ring_out_*" out $ring_period $ring_budget] \
  [list "test" "test_mode, scan_en" in $period 455] \
  [list "test" "scan_in, scan_out (read only while shifting)" "in, out" $period untimed] \
  [list "every port, shift mode" "*" "in, out" $scan_period $top_scan_outside] \
]

# Partition ports: partition, ports, direction, bits, other end, top wire and logic left
set xbar_to_pins [expr {$period - $uncertainty - $gather_inside - 320}]
set partition_ports [list \
  [list hos_bank "commit_valid, commit_alloc, commit_slot, commit_generation, commit_mask, commit_data" in 286 "commit front end" $top_to_partition] \
  [list hos_bank "offer_valid, offer_slot, offer_generation" out 63 "commit front end" $top_to_partition] \
  [list hos_bank "write_credit" out 4 "commit front end" $top_to_partition] \
  [list hos_bank "request_valid, request_slot, request_generation, request_release, request_group, request_lane, request_tag" in 62 "gather front end" $top_to_partition] \
  [list hos_bank "read_credit" out 4 "gather front end" $top_to_partition] \
  [list hos_bank "stale_update" out 1 "ring counters" $top_to_partition] \
  [list hos_bank "rst" in 1 "reset pipeline" $top_to_partition] \
  [list hos_bank "channel_valid, channel_stale, channel_group, channel_lane, channel_tag, channel_data" out 534 "hos_xbar in_*" $between_partitions] \
  [list hos_bank "channel_credit" in 2 "hos_xbar in_credit" $between_partitions] \
  [list hos_xbar "in_valid, in_stale, in_group, in_lane, in_tag, in_data" in 2136 "hos_bank channel_*" $between_partitions] \
  [list hos_xbar "in_credit" out 8 "hos_bank channel_credit" $between_partitions] \
  [list hos_xbar "gather_valid, gather_stale, gather_lane, gather_tag, gather_data" out 2112 "top ports gather_*" $xbar_to_pins $gather_outside] \
  [list hos_xbar "rst" in 1 "reset pipeline" $top_to_partition] \
]

proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [join [lmap cell $header width $widths {format "%-*s" $width $cell}] "  "]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set top_rows {}
foreach port $top_ports {
  lassign $port interface names direction clock_period budget
  set left [expr {$budget eq "untimed" ? "untimed" : $clock_period - $uncertainty - $budget}]
  lappend top_rows [list $interface $names $direction $budget $left]
}

set partition_rows {}
foreach port $partition_ports {
  lassign $port partition names direction bits peer top_left port_outside
  if {$port_outside eq ""} {
    set port_outside $outside
  }
  set port_inside [expr {$period - $port_outside}]
  lappend partition_rows [list $partition $names $direction $bits $peer $port_outside $port_inside $top_left]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set out [open [file join $root constraints partition_budgets.rst] w]
puts $out "Partition port budgets
======================

.. This file is generated by scripts/partition_budgets.tcl. Edit the script and run it again.

Every partition port is registered inside the partition, and every top signal that
drives a partition comes from a register, so a crossing is a path from one flop to
another. The core clock is $period ps with $uncertainty ps of setup uncertainty. Each
partition's constraints give its ports [expr {round(100 * $partition_share)}]% of the period outside ($outside ps), which
leaves $inside ps inside the partition for the flop's clock-to-output or setup and
its wire to the pin. The crossbar's gather outputs are the one exception: they get
[expr {round(100 * $gather_share)}]% outside ($gather_outside ps) and $gather_inside ps inside, because their output
registers sit in the crossbar's bit slices, up to 230 um from the pins, while the top
wire from those pins to the gather ports, which lie under them, is a few microns long. The same share holds in shift mode, where the partitions are
clocked by scan_clk ($scan_period ps), so $scan_outside ps lie outside.

Every partition output is constrained with a load of $partition_output_load fF, which stands
for the top wire up to its first repeater. With the top's 5 fF the flow left
small inverters on the pins, and the long top wires then cost over 200 ps
inside the partition's timing view.

From these we get what the top has for each kind of crossing:

* between two partitions: $period - $uncertainty - 2 x $inside = $between_partitions ps of top wire and repeaters,
  which has to carry a channel from the east bank to the crossbar (about 450 um);
* between a top flop and a partition pin: $period - $uncertainty - $inside = $top_to_partition ps for the top flop and its wire;
* from a crossbar output pin to a gather port: $period - $uncertainty - $gather_inside - 320 = $xbar_to_pins ps of top wire,
  because the register file takes 320 ps outside the top.

Top ports
---------

The top's budgets come from the specification's port limits. \"Inside\" is what the
top keeps for its own flop and wiring, the period less the uncertainty and the
budget outside. Ring ports count against ring_clk ($ring_period ps).

[table {Interface Ports Direction {Outside (ps)} {Inside (ps)}} $top_rows]

Partition ports
---------------

\"Top\" is the time left at the top for the path between the partition pin and the
flop or port at the other end.

[table {Partition Ports Direction Bits {Other end} {Outside (ps)} {Inside (ps)} {Top (ps)}} $partition_rows]

Scan ports (scan_in, scan_out) and scan_en follow the same [expr {round(100 * $partition_share)}]% rule in both
modes. In the functional mode scan_en is held at 0 by case analysis."
close $out

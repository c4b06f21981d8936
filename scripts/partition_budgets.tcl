#!/usr/bin/env tclsh
# Writes constraints/partition_budgets.rst from the clock, the top port budgets, the partition share
# and the kit's FF Liberty

set period 909
set uncertainty 30
set ring_period 5000
set scan_period 10000
set partition_share 0.70
set scan_share 0.40
set ring_share 0.45
set partition_output_load 20
# The crossbar's gather outputs keep more of the period inside, since the top
# wire from those pins to the gather ports is a few microns long.
set gather_share 0.55

# A channel from a bank to the crossbar: each partition keeps a little more
# than its placed port path needs (about 120 ps from the bank's channel
# register to its pin, about 160 ps from a crossbar input pin to its buffer
# entries), and the top wire between them gets the rest of the cycle.
set channel_bank_inside 160
set channel_xbar_inside 300

# Least delay outside a partition input, from the kit's fast (FF) Liberty.
# The tables are read where the design sits near their low corner: the tree's
# leaves reach the registers at 15 to 18 ps of slew at FF, so 10 ps is below
# it, and QN drives one inverter beside the flop.
set hold_derate 0.95
set clock_mismatch 20
set least_top_wire 0
set flop_cells {SDFHx1 SDFHx2 SDFHx3 SDFHx4}
set flop_flavours {RVT LVT}
set flop_clock_slew 10
set flop_load 0.72
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_slew 10
set port_buffer_load 2.88

set outside [expr {round($partition_share * $period)}]
set inside [expr {$period - $outside}]
set between_partitions [expr {$period - $uncertainty - 2 * $inside}]
set top_to_partition [expr {$period - $uncertainty - $inside}]
set scan_outside [expr {round($partition_share * $scan_period)}]
set top_scan_outside [expr {round($scan_share * $scan_period)}]
set ring_budget [expr {round($ring_share * $ring_period)}]
set gather_outside [expr {round($gather_share * $period)}]
set gather_inside [expr {$period - $gather_outside}]
set channel_top [expr {$period - $uncertainty - $channel_bank_inside - $channel_xbar_inside}]
set channel_bank_outside [expr {$period - $uncertainty - $channel_bank_inside}]
set channel_xbar_outside [expr {$period - $uncertainty - $channel_xbar_inside}]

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
  [list hos_bank "channel_valid, channel_stale, channel_group, channel_lane, channel_tag, channel_data" out 534 "hos_xbar in_*" $channel_top $channel_bank_outside] \
  [list hos_bank "channel_credit" in 2 "hos_xbar in_credit" $between_partitions] \
  [list hos_xbar "in_valid, in_stale, in_group, in_lane, in_tag, in_data" in 2136 "hos_bank channel_*" $channel_top $channel_xbar_outside] \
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

# Liberty reading: the braced group that opens at or after start
proc group_text {text start} {
  set first [string first "\{" $text $start]
  set depth 0
  set at $first
  while {[regexp -start $at -indices {[{}]} $text match]} {
    set at [lindex $match 0]
    incr depth [expr {[string index $text $at] eq "\{" ? 1 : -1}]
    if {$depth == 0} {
      return [string range $text $first $at]
    }
    incr at
  }
  error "unbalanced group at $start"
}

proc numbers {text} {
  return [lmap value [split [string map {\" "" \\ "" \n ""} $text] ,] {string trim $value}]
}

# Linear in each axis between the table points around (x, y)
proc table_value {xs ys rows x y} {
  set i [expr {max(0, min([llength $xs] - 2, [lsearch -bisect -real $xs $x]))}]
  set j [expr {max(0, min([llength $ys] - 2, [lsearch -bisect -real $ys $y]))}]
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $j $j+1] y0 y1
  set u [expr {($x - $x0) / double($x1 - $x0)}]
  set v [expr {($y - $y0) / double($y1 - $y0)}]
  set a [lindex $rows $i $j]
  set b [lindex $rows $i $j+1]
  set c [lindex $rows $i+1 $j]
  set d [lindex $rows $i+1 $j+1]
  return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

# The faster of the rise and fall delays of one arc, in ps
proc arc_delay {library cell pin related slew load} {
  set file [open $library rb]
  set text [read $file]
  close $file
  if {[string match *.gz $library]} {
    set text [zlib gunzip $text]
  }
  set at [string first "cell ($cell)" $text]
  if {$at < 0} {
    error "no $cell in $library"
  }
  set cell_text [group_text $text $at]
  set at [string first "pin ($pin)" $cell_text]
  if {$at < 0} {
    error "no pin $pin on $cell"
  }
  set pin_text [group_text $cell_text $at]
  set delays {}
  foreach match [regexp -all -indices -inline {timing \(\)} $pin_text] {
    set timing [group_text $pin_text [lindex $match 0]]
    if {![string match "*related_pin : \"$related\"*" $timing]} {
      continue
    }
    foreach kind {cell_rise cell_fall} {
      set table [group_text $timing [string first $kind $timing]]
      if {![regexp {index_1 \(([^)]*)\).*index_2 \(([^)]*)\).*values \((.*)\);} $table -> slews loads values]} {
        error "$cell $related to $pin: no $kind table"
      }
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {numbers $row}]
      lappend delays [table_value [numbers $slews] [numbers $loads] $rows $slew $load]
    }
  }
  if {[llength $delays] == 0} {
    error "$cell: no arc from $related to $pin"
  }
  return [tcl::mathfunc::min {*}$delays]
}

# Least delay outside each kind of partition input
if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the kit's Liberty can't be read"
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
array set flavour_suffix {RVT R LVT L}
set flop_delay ""
foreach flavour $flop_flavours {
  foreach cell $flop_cells {
    set name ${cell}_ASAP7_75t_$flavour_suffix($flavour)
    set delay [arc_delay $nldm/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib $name QN CLK $flop_clock_slew $flop_load]
    if {$flop_delay eq "" || $delay < $flop_delay} {
      set flop_delay $delay
      set fastest_flop $name
    }
  }
}
set buffer_delay [arc_delay $nldm/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $port_buffer Y A $port_buffer_slew $port_buffer_load]

# A figure is rounded down to whole ps
proc least_outside {cell_delay} {
  global hold_derate least_top_wire clock_mismatch
  return [expr {int(floor($hold_derate * $cell_delay + $least_top_wire - $clock_mismatch))}]
}
set from_partition [least_outside [expr {$flop_delay + $buffer_delay}]]
set from_top [least_outside $flop_delay]

# Partition inputs: partition, ports, driving register, port buffer outside, least delay outside
set hold_inputs [list \
  [list hos_bank "commit_*, request_*" "top commit and gather front ends" none $from_top] \
  [list hos_bank "rst" "top reset pipeline" none $from_top] \
  [list hos_bank "channel_credit" "hos_xbar credit registers" $port_buffer $from_partition] \
  [list hos_bank "scan_en, scan_in" "top scan ports and scan chains" none 0] \
  [list hos_xbar "in_valid, in_stale, in_group, in_lane, in_tag, in_data" "hos_bank channel registers" $port_buffer $from_partition] \
  [list hos_xbar "rst" "top reset pipeline" none $from_top] \
  [list hos_xbar "scan_en, scan_in" "top scan ports and scan chains" none 0] \
]
set hold_rows {}
foreach input $hold_inputs {
  lassign $input partition names driver buffer least
  lappend hold_rows [list $partition $names $driver $buffer $least]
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
its wire to the pin. Two kinds of port are the exceptions. The crossbar's gather
outputs get [expr {round(100 * $gather_share)}]% outside ($gather_outside ps) and $gather_inside ps inside, because the top
wire from those pins to the gather ports, which lie under them, is a few microns long.
The channel from a bank to the crossbar is split three ways, so that the shares add
up to the period less the uncertainty: the bank keeps $channel_bank_inside ps from its channel register
to its pin (about 140 ps placed), the crossbar keeps $channel_xbar_inside ps from its pin to its buffer
entries (about 160 ps placed, plus the hold delay ahead of the five entries and the early
clock of the first of them), and the top wire gets $period - $uncertainty - $channel_bank_inside - $channel_xbar_inside = $channel_top ps. The
bank's channel outputs therefore carry $channel_bank_outside ps outside and the crossbar's channel inputs
$channel_xbar_outside ps. The same [expr {round(100 * $partition_share)}]% share holds for every port in shift mode, where the partitions are
clocked by scan_clk ($scan_period ps), so $scan_outside ps lie outside.

Every partition output is constrained with a load of $partition_output_load fF, which stands
for the top wire up to its first repeater. With the top's 5 fF the flow left
small inverters on the pins, and the long top wires then cost over 200 ps
inside the partition's timing view.

From these we get what the top has for each kind of crossing:

* along a channel from a bank to the crossbar: $channel_top ps of top wire and repeaters, which
  carries bank 3's channels about 360 um through the corridor in about 350 ps;
* from the crossbar's credit outputs back to a bank: $period - $uncertainty - 2 x $inside = $between_partitions ps;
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
modes. In the functional mode scan_en is held at 0 by case analysis.

Least delay outside
-------------------

Hold at a partition input depends on how soon the new value can arrive after
the clock edge. Like the budgets above, this is counted from the mean clock
arrival at the partition's registers, and each input's constraints give it as
the minimum input delay. We take the fastest clock-to-output of the register
that drives the input, add the output buffer of its partition where there is
one and the least top wire, apply the sign-off's early derate ($hold_derate) to
these cells, and subtract the clock mismatch between the two ends. The same
least delays hold in the shift mode, where the same registers shift on the same
trees. The figures come from the kit's FF Liberty:

* Driving register: every register is a scan flop (SDFHx1 to SDFHx4, RVT or LVT,
  with QN only). The fastest arc is [format %.1f $flop_delay] ps ($fastest_flop, CLK to QN at
  $flop_clock_slew ps of clock slew and $flop_load fF). The tree's leaves give 15 to 18 ps of slew at FF,
  and QN drives one inverter next to the flop. That inverter is not counted and stays as margin.
* Output buffer: every partition output has a $port_buffer. It takes [format %.1f $buffer_delay] ps at
  $port_buffer_slew ps of input slew and $port_buffer_load fF, the smallest load in its table. A top
  register drives the partition pin without one.
* Least top wire: $least_top_wire ps. A top register can stand next to the pin, and the banks' channel
  pins face the crossbar's inputs across one channel (12 um at most), which is about 1 ps.
* Clock mismatch: $clock_mismatch ps, the limit to which make check-clock holds each partition's
  register mean against the top's mean at SS and FF on the extracted top. The figure counted
  here is that limit, not a measurement: the mismatch that the shared trunk leaves on the final
  layouts, with the spread of the top's own registers about their mean, is given in the run
  records and must stay within it.

From the crossbar or a bank: $hold_derate x ([format %.1f $flop_delay] + [format %.1f $buffer_delay]) + $least_top_wire - $clock_mismatch = $from_partition ps.
From a top register: $hold_derate x [format %.1f $flop_delay] + $least_top_wire - $clock_mismatch = $from_top ps.
Both are rounded down. The scan inputs stay at 0, because they only carry data while shifting.

[table {Partition Inputs {Driving register} {Buffer outside} {Least outside (ps)}} $hold_rows]

Most inputs still need some delay inside to meet hold at both corners, because the
derates spread the clock latency (about 370 ps at SS) between the mean and the flop. Where
an input fans out to several flops (the crossbar's in_data feeds five buffer entries per
channel), this delay must go in once, ahead of the fan-out. Hold repair first turns the
input buffer itself into a delay cell (HB1 to HB4) as far as setup allows, and adds
delay cells behind it where that is not enough."
close $out

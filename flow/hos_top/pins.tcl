# Pins of hos_top in the order of constraints/pin_order.csv

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/pins.tcl
open_top_stage 1_scan

set block [ord::get_db_block]
set xbar [lindex [instances_of hos_xbar] 0]
set die_top [[$block getDieArea] yMax]
set die_height [microns $die_top]
set core_left [microns [[$block getCoreArea] xMin]]
set core_right [microns [[$block getCoreArea] xMax]]
set xbar_x [lindex [$xbar getLocation] 0]
set xbar_width [[$xbar getMaster] getWidth]

# The placer notes every pin that it moves onto a track; that is expected here
suppress_message PPL 70

# Pin order by span
set spans [dict create]
set layers [dict create]
set file [open $pin_order]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "index,*" $line]} {
    continue
  }
  lassign [split $line ","] index side span pin direction layer
  dict lappend spans $span $pin
  dict set layers $span $layer
}
close $file

# Pins sit on the tracks of their layer; M5 and M7 both run north-south
proc track_x {layer x} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  lassign [[[ord::get_db_block] findTrackGrid $tech_layer] getGridPatternX 0] origin count step
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

proc place_at {pin layer x y} {
  place_pin -pin_name $pin -layer $layer -location [list [microns $x] [microns $y]] -force_to_die_boundary
}

# x of a crossbar pin that lies on the crossbar's south edge, or empty
proc xbar_pin_x {xbar name} {
  set mterm [[$xbar getMaster] findMTerm $name]
  if {$mterm eq "NULL"} {
    return {}
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0} {
        return [expr {[lindex [$xbar getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return {}
}

# Lane groups over the crossbar. A group whose crossbar pins lie on its south
# edge in the same order gets its top pins straight below them, so that each
# wire is a single M5 segment. Otherwise the group is spread over its eighth
# of the crossbar.
set groups [lsort -dictionary [lsearch -all -inline [dict keys $spans] gather*]]
set group_width [expr {$xbar_width / [llength $groups]}]
set index 0
foreach span $groups {
  set pins [dict get $spans $span]
  set layer [dict get $layers $span]
  set positions {}
  foreach pin $pins {
    lappend positions [xbar_pin_x $xbar $pin]
  }
  set ordered [expr {[lsearch $positions {}] < 0 && $positions eq [lsort -integer $positions]}]
  if {$ordered} {
    foreach pin $pins x $positions {
      place_at $pin $layer [track_x $layer $x] 0
    }
  } else {
    puts "pins: $span spread over its eighth of the crossbar"
    set left [microns [expr {$xbar_x + $index * $group_width}]]
    place_edge_pins $pins south $layer $left [expr {$left + [microns $group_width]}] {}
  }
  incr index
}

# Commit and sort buses over the strip east of the crossbar, on the M5 tracks
# that the strip's straps leave free
set strip_left [microns [expr {$xbar_x + $xbar_width + [dbu 2.16]}]]
set pins [concat [dict get $spans commit0] [dict get $spans commit1] [dict get $spans sort]]
place_edge_pins $pins south [dict get $layers sort] $strip_left $core_right \
  [strap_spans $strap_m5 $core_left $core_right]

# North edge: each group is centred over a channel between two banks, so that
# its wires run down the channel, where repeaters can be placed, to the scan
# ports on the partitions' edges and to the strip. A group takes the free M7
# tracks in a stretch about 3 tracks a pin wide.
set banks [instances_of hos_bank]
set m7_spans [strap_spans $strap_m7 $core_left $core_right]
foreach {group channel} {
  {scan_west} 0
  {scan_middle} 1
  {ring control scan_east} 2
} {
  set pins {}
  foreach span $group {
    lappend pins {*}[dict get $spans $span]
  }
  set west [[[lindex $banks $channel] getBBox] xMax]
  set east [[[lindex $banks [expr {$channel + 1}]] getBBox] xMin]
  set centre [microns [expr {($west + $east) / 2}]]
  set reach [expr {[llength $pins] * 0.1}]
  place_edge_pins $pins north [dict get $layers ring] [expr {$centre - $reach}] [expr {$centre + $reach}] $m7_spans
}

check_unplaced_ports
save_stage 1_pins

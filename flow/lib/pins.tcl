# Ports in a set order along a north or south edge

# Ranges in um across a strap pair, widened by its spacing, from x0 (or y0) on. pdngen
# takes the offset to the centre of the first strap.
proc strap_spans {strap core_x0 core_x1} {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set spans {}
  for {set centre [expr {$core_x0 + [dict get $strap offset]}]} {$centre < $core_x1} {set centre [expr {$centre + [dict get $strap pitch]}]} {
    lappend spans [list [expr {$centre - $width / 2 - $spacing}] [expr {$centre + 1.5 * $width + 2 * $spacing}]]
  }
  return $spans
}

proc free_tracks {layer_name x0 x1 spans} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set unit [$block getDbUnitsPerMicron]
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set um [expr {double($x) / $unit}]
    if {$um < $x0 || $um > $x1} {
      continue
    }
    set covered 0
    foreach span $spans {
      if {$um >= [lindex $span 0] && $um <= [lindex $span 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend tracks $um
    }
  }
  return $tracks
}

# Pin shapes reach pin_depth um into the block. At the default depth (0.084
# um on M5) the top's wires ran past the pin's inner end into the block's
# obstruction, and its router reported 72 shorts with the banks.
proc pin_size {layer_name along} {
  global pin_depth
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {$along eq "x" ? [list $pin_depth $width] : [list $width $pin_depth]}]
}

# Spreads ports evenly, in list order from west to east, over the free tracks
# between x0 and x1.
proc place_edge_pins {ports edge layer x0 x1 spans} {
  global die_height
  set tracks [free_tracks $layer $x0 $x1 $spans]
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "pins: $count ports on $edge between $x0 and $x1 um, but only [llength $tracks] tracks"
  }
  set y [expr {$edge eq "north" ? $die_height : 0}]
  suppress_message PPL 70
  set index 0
  foreach port $ports {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [pin_size $layer y] -force_to_die_boundary
    incr index
  }
}

# Bit names of a bus, least significant first
proc bus_bits {name lsb width} {
  set bits {}
  for {set bit $lsb} {$bit < $lsb + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Free y tracks of each layer between y0 and y1, as {y layer} pairs sorted by y.
# spans is a dict from layer to the y ranges that straps cover.
proc free_rows {layers y0 y1 spans} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set rows {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach y [[$block findTrackGrid $layer] getGridY] {
      set um [expr {double($y) / $unit}]
      if {$um < $y0 || $um > $y1} {
        continue
      }
      set covered 0
      if {[dict exists $spans $layer_name]} {
        foreach span [dict get $spans $layer_name] {
          if {$um >= [lindex $span 0] && $um <= [lindex $span 1]} {
            set covered 1
            break
          }
        }
      }
      if {!$covered} {
        lappend rows [list $um $layer_name]
      }
    }
  }
  return [lsort -real -index 0 $rows]
}

# Spreads ports evenly, in list order from north to south, over the free
# tracks of the given layers on the east edge between y0 and y1
proc place_east_pins {ports layers y0 y1 spans} {
  global die_width
  set rows [free_rows $layers $y0 $y1 $spans]
  set count [llength $ports]
  if {$count > [llength $rows]} {
    error "pins: $count ports on the east edge between $y0 and $y1 um, but only [llength $rows] tracks"
  }
  suppress_message PPL 70
  set index 0
  foreach port $ports {
    lassign [lindex $rows [expr {[llength $rows] - 1 - int(($index + 0.5) * [llength $rows] / $count)}]] y layer
    place_pin -pin_name $port -layer $layer -location [list $die_width $y] -pin_size [pin_size $layer x] -force_to_die_boundary
    incr index
  }
}

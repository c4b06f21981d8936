# Outlines of the partitions, which the top's floorplan also follows

set site_width 0.054
set row_height 0.27
set margin 1.08

# Depth of the partitions' pin shapes (um)
set pin_depth 0.24

# Bank: 2425 sites by 606 rows. At 52%, 7,905 um2 of routed cells and taps
# need 15,202 um2 beside the 6,224 um2 of SRAMs. The height keeps the
# SRAM columns and the die at about 2.1:1.
set bank_core_sites 2425
set bank_core_rows 606

# SRAM columns of the bank, flush with its west and east core edges
set bank_macro_width 33.25
set bank_macro_height 46.8
set bank_macro_halo_x 2.16
set bank_macro_halo_y 1.08

# Crossbar: 3640 sites by 316 rows. The height carries the horizontal cut of
# about 2,150 wires at 73% of the M4 and M6 tracks; at 50% the width then
# follows from 8,364 um2 of routed cells and taps.
set xbar_core_sites 3640
set xbar_core_rows 316

# The bank's two output channels leave its south edge between the SRAM
# columns, 3 um beyond the channel on either side. The crossbar takes bank 0's
# channels under the same x on its north edge. Both are placed at the same x
# at the top, so the ranges are in partition coordinates.
proc bank_channel_range {} {
  global margin site_width bank_core_sites bank_macro_width bank_macro_halo_x
  set core_x1 [expr {$margin + $bank_core_sites * $site_width}]
  set east_x [expr {round(($core_x1 - $bank_macro_width) * 1000) / 1000.0}]
  set channel_x0 [expr {$margin + $bank_macro_width + $bank_macro_halo_x}]
  set channel_x1 [expr {$east_x - $bank_macro_halo_x}]
  return [list [expr {$channel_x0 - 3}] [expr {$channel_x1 + 3}]]
}

# Channel pins of a bank channel pair, bit by bit. prefix is channel_ at the
# bank and in_ at the crossbar; channels are the two channel indices.
proc channel_pins {prefix channels} {
  set pins {}
  foreach field {valid:1 stale:1 group:3 lane:2 tag:4 data:256} {
    lassign [split $field :] name width
    for {set bit 0} {$bit < $width} {incr bit} {
      foreach channel $channels {
        lappend pins "$prefix$name\[[expr {$channel * $width + $bit}]\]"
      }
    }
  }
  return $pins
}

# The crossbar's lower edge at the top lies on a multiple of 0.192 um, the
# least common multiple of the M4 and M6 pitches, so that its east-edge pins
# on both layers sit on the top's tracks. The rows below it hold the buffers
# of the gather ports, beyond the 2.16 um that keeps cells off its edge.
set xbar_top_y 6.528

# The top's M6 straps, which the crossbar's east-edge pins must not meet.
# Their offset counts from the top's core edge at 2.16 um.
set top_core_y0 2.16
set top_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

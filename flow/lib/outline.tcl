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

# Crossbar: 5000 sites by 241 rows, the tallest core that keeps the die within
# its area goal with the banks as they are. The top spreads the channels of
# bank 0 over the north edge, and the crossbar those of the other banks.
# At 50% the width follows from 8,364 um2 of routed cells and taps.
set xbar_core_sites 5000
set xbar_core_rows 241

# The bank's two output channels leave its south edge between the SRAM
# columns, 3 um beyond the channel on either side, in partition coordinates
proc bank_channel_range {} {
  global margin site_width bank_core_sites bank_macro_width bank_macro_halo_x
  set core_x1 [expr {$margin + $bank_core_sites * $site_width}]
  set east_x [expr {round(($core_x1 - $bank_macro_width) * 1000) / 1000.0}]
  set channel_x0 [expr {$margin + $bank_macro_width + $bank_macro_halo_x}]
  set channel_x1 [expr {$east_x - $bank_macro_halo_x}]
  return [list [expr {$channel_x0 - 3}] [expr {$channel_x1 + 3}]]
}

# Step from one bank to the next at the top: the bank's width and a channel of
# at most 12 um, on the 0.432 um grid of the partitions' places
proc bank_step {} {
  global margin site_width bank_core_sites
  set width [expr {$bank_core_sites * $site_width + 2 * $margin}]
  return [expr {floor(($width + 12.0) / 0.432 + 1e-6) * 0.432}]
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

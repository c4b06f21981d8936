First placed crossbar
=====================

We placed the crossbar from its first netlist (31,221 cells, 12,953 flops)
with the inputs interleaved along the north edge and the lane groups in the
register file's order along the south edge. Bits 0 to 127 of the eight
channels take the west half of the north edge and bits 128 to 255 the east
half, with the control fields, clock and reset between them, next to the
allocator. Every flop is an SDFH, and seven chains are stitched by location.
Timing is at SS (0.63 V, 100 C) with ideal clocks, 5% derates, 30 ps of
setup uncertainty and wires estimated from the placement.

Outline
-------

The first outline followed the plan, 228.3 by 57.2 um of core, and placement
ended at 55.6%, because timing-driven placement adds about 5% of area
(358 um2 here). For 50% the core needs 7,255 / 0.50 = 14,510 um2. We kept the
height of 212 rows (57.24 um), which the top's south strip is sized to, and
widened the core to 4700 sites (253.8 um). The die is 255.96 by 59.40 um.

==========================  ============  ============
                            4228 sites    4700 sites
==========================  ============  ============
Utilization                 55.6%         49.9%
Worst setup slack           -149.8 ps     -59.1 ps
Total negative slack        -9,121 ps     -2,567 ps
Ends that miss              261           151
==========================  ============  ============

The room that the wider core gives is what helped. Timing-driven placement
had no space to pull the output registers between their switch slices and
their pins at 55.6%, and left unbuffered AND-OR outputs driving 15 fF across
the die (226 ps slew at the register).

A lower target density (0.54 in place of 0.62) then failed. The picture
showed the outer 15 um at each end without cells, and we hoped to bring the
outermost output registers nearer their pins. Instead every wire grew, and
the worst slack fell to -207.5 ps (388 ends). The density is back at 0.62.

Results
-------

====================================  ==========
Cells (without 1,494 taps)            35,321
Flops, clock gates                    12,953, 48
Buffers                               2,237
Utilization                           49.9%
Worst setup slack                     -59.1 ps
Scan chains                           7, of 1,850 and 1,851 flops
====================================  ==========

The worst paths::

    channel[0].u_buffer.entry[3].group[2]   group[1].u_output.payload_q[227]   -59.1
    group[1].u_output.payload_q[238]        gather_data[494] (port)            -43.2
    channel[3].u_buffer.entry[3].group[1]   group[2].u_output.payload_q[217]   -42.9
    channel[0].u_buffer.entry[4].group[2]   group[6].u_output.payload_q[15]    -41.1

In the first path the head's group and the rotating priority take 450 ps to a
grant, the grant's buffer tree across the die 177 ps, the AND-OR column
109 ps, and the last gate 144 ps into a register some 190 um west of the
slice, because bit 227 is switched in the east half and group 1's pins lie in
the west. The second path is the same distance after the register, so the
output register can move only between the two. The allocation before the
grant is the part that the layout cannot shorten. Registering the grants
would leave only the grant tree, the column and the wire in the cycle, about
430 ps, but lengthens the credit loop by one cycle and so needs a sixth
buffer entry. Decoding each head's group request when the entry is written
would take the decode out of the allocation. Both are RTL changes.

Not checked
-----------

Congestion of the horizontal cut and routing, the clock tree, hold and IR
drop are not judged at this stage.

Top scan chains by clock tree, with lockup latches
==================================================

In the shift mode both of the top's clock muxes pass scan_clk, but into two
trees: the core tree, which the partitions' feeds follow, and the ring node's
small tree. The top's three chains were stitched by place alone and passed
between the two trees 118 times. The first full pass's sign-off found shift
hold at -329.6 ps on 562 ends.

Fix
---

The stitching finds each scan flop's tree by tracing its clock back through
buffers and clock gates to the clock mux. The largest tree sets the walk from
west to east, and the ring tree joins it in one piece at the median x of its
flops. Where a chain passes from one tree to the other, a DLLx1 latch,
transparent while its clock is low, is put beside the last flop of the first
tree and clocked like it. The latches are listed in ``scan_lockups.txt``; the
scan bench checks, from the netlist, that every change of tree has a listed
latch clocked like the flop before it, and checks each latch's output during
the shift. ``make scan-lockup-bad-case`` leaves the list empty and must fail.
The top also delays the ring tree to the core tree's mean (record *Top
clocks*), so that the ring node's outputs and crossings into the core are no
longer timed 400 ps early in the shift mode.

Before and after
----------------

Both runs start from the same power grid database and partition views, run
the place and tree stages with 2 threads, and are timed with estimated wires
and propagated clocks. "After" has the lockups but not yet the delayed ring
tree.

================================  ==========  ==========  ==========  ==========
Shift-mode hold                   Before, SS  After, SS   Before, FF  After, FF
================================  ==========  ==========  ==========  ==========
Worst slack (ps)                  -404.5      -360.9      -211.7      -190.0
Violating ends                    115         55          134         118
Ring-to-core chain links (SI)     59, -404.5  0           59, -211.7  0
Ring-to-core data pins (D)        7, -378.3   7, -360.9   7, -201.5   7, -190.0
Ring outputs (ring_out_*)         47, -154.9  47, -155.0  47, -74.2   47, -76.1
Changes of tree in the chains     118         2, latched
================================  ==========  ==========  ==========  ==========

The chains stay at 1,802, 1,803 and 1,810 flops. Both latches are in chain
33. The partitions' chains are unchanged by this step, since each partition
has one tree. ``make scan-sim-hos_top`` passed on the placed and the tree
netlists with the latches (6,134 output bits and 478,352 stage values, none
wrong).

Open
----

The seven data-pin ends and the ring outputs that still missed are left to
the ring tree's delay, which this comparison did not include. Their figures
on the final layout are in the sign-off records.

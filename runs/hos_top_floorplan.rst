hos_top: floorplan and first placement
======================================

This run set the top's die from the partitions' placed abstracts, placed the
pins from ``constraints/pin_order.csv``, built the grid and placed the top's
own logic. It was run with ``make place-hos_top``, ``make check-floorplan`` and
``make picture`` on the synthesized top netlist (14,471 cells, 5,399 flops,
2,507.6 um2) and on the bank and crossbar views written from their placed
databases. Slack here comes from ideal clocks, placement estimates and
partition views taken before their clock trees, so every timing figure below
is an estimate.

Die
---

``flow/hos_top/floorplan.tcl`` derives the die from the two partition sizes in
their LEFs (bank 123.336 x 165.780 um, crossbar 255.960 x 59.400 um). Partitions
step on 0.432 um in x, the least common multiple of the site and the M5 pitch,
so that their M5 pins land on the top's tracks, and on the 0.27 um rows in y.
Each channel is the largest step that keeps it at or under 12 um.

==========================  ==============================================  =========
Quantity                    Derivation                                      Value
==========================  ==============================================  =========
bank step                   floor((123.336 + 12) / 0.432) x 0.432           135.216
bank channel                135.216 - 123.336                               11.880
bank row above core floor   floor((59.400 + 12) / 0.27) x 0.27              71.280
strip channel               71.280 - 59.400                                 11.880
core width                  3 x 135.216 + 123.336, up to the 0.432 grid     529.200
core height                 71.280 + 165.780                                237.060
die                         core + 2.16 on every side                       533.520 x 241.380
==========================  ==============================================  =========

The die is 2.21:1. The plan's first estimate (513 x 233 um) assumed banks of
114 x 158 um. The crossbar fills the south-west corner up to x = 258.12 um and
the strip runs east of it, 2.16 um clear, to the core edge. The top's cells
are fenced into the strip (region ``strip``, 271.1 x 59.4 um) and fill 15.6%
of it. Rows stay 2.16 um clear of every partition.

All seven plain channels measure 11.880 um: the three between the banks, and
the gap from the strip's top edge (the crossbar's top edge) to each bank.

Pins
----

The south edge carries 2,988 pins on M5 and the north edge 167 on M7, both in
the file's order from the west.

=============  =====  ================================================  ===============
Span           Pins   Content, west to east                             x (um)
=============  =====  ================================================  ===============
gather0 to 7   264    per group g: gather_valid[g], gather_stale[g],    3.3 to 257.0
               each   gather_lane[2g+:2], gather_tag[4g+:4],
                      gather_data[256g+:256], least significant first
commit0, 1     314    per lane: valid, update, alloc_ready,             260.5 to 454.5
               each   update_ready, handle, mask, data, resp_valid,
                      resp_update, resp_handle
sort           248    per lane: valid, ready, release, handle, lane,    454.8 to 531.2
                      tag
scan_west      34     bank 0, crossbar, bank 1 chains (in, out pairs)   128.9 to 133.2
scan_middle    10     bank 2 chains                                     266.0 to 267.3
ring, control  109    ring_in, ring_out, ring_node_id; ring_clk,        392.5 to 409.4
                      ring_rst_n, clk, rst_n, scan_clk, test_mode,
                      scan_en
scan_east      14     top chains, then bank 3 chains                    409.6 to 411.2
=============  =====  ================================================  ===============

Each gather pin sits straight below the crossbar's pin of the same name (the
crossbar places its south pins in the same order), so every gather wire is
one M5 segment through the 2.16 um margin. Gather pins stand at least 0.096 um
apart (two tracks), 0.120 um on average. Commit and sort pins take the free M5
tracks over the strip at about 0.31 um. Each north group is centred over a
channel between two banks, so that its wires can come down the channel, where
repeaters can go, to the partitions' scan ports and to the strip.

Power grid
----------

The strip has M1 and M2 rails, M5 straps at 10.8 um and M6 straps at 5.4 um.
M6 also runs across the banks and meets their M5 supply pins. M7 straps at
10.8 um cross the whole die, meet the crossbar's M6 pins and are the top's
supply pins. The M6 to M7 vias use a cut pitch of 0.08 um. Both nets pass the
grid connectivity check. Drop was not analysed in this run.

Placement and timing
--------------------

The first attempt kept channels free with soft placement blockages. Timing-driven
global placement then stopped, because the buffers that it adds join no group
and found no free rows: the fence closes the strip to them and the blockages
closed the channels. The blockages were dropped. The fence alone keeps the
top's logic in the strip, and buffers now go into the channels, which is where
repeaters belong. A second variant left buffering to a separate design repair
after global placement.

================================  ==========  ===========  ============
Measure                           Flow        Repair       Flow plus
                                  (buffers    after        setup repair
                                  in global   placement    (trial)
                                  placement)  (trial)
================================  ==========  ===========  ============
worst setup slack, clk (ps)       -161.3      -102.0       +64.7
total negative slack (ps)         -798.9      -6,408       0
failing endpoints                 16          288          0
cells placed, taps excluded       23,440      21,280       (not kept)
buffers                           8,976       6,816
largest legalization move (um)    178.6       59.5
================================  ==========  ===========  ============

The flow keeps buffering inside global placement, since it leaves far fewer
failing endpoints. The trial repair column was measured on the previous
netlist, whose flow figures were within 3 ps of these. The worst paths run
from bank 3's output channels to the crossbar, the 450 um route that the plan
budgets at about 330 ps, for example::

    u_bank3/channel_data[265] (hos_bank)               80.1
    rebuffer4506/Y (BUFx4_ASAP7_75t_R)   75.3 fF     252.9
    rebuffer4507/Y (BUFx2_ASAP7_75t_R)               867.2
    u_xbar/in_data[1801] (hos_xbar)                   975.2  data arrival time
                                                      814.0  data required time
                                                     -161.3  slack (VIOLATED)

The crossbar takes bit 41 of all eight channels at its west end, so this bit
of bank 3 crosses 430 um of the strip channel. Placement put three buffers at
each end and none between them, and the one 430 um segment costs 416 ps.
Setup repair at placement split and sized such segments and closed every
path, so the floorplan does not stand in the way.

The stage still fails at its endpoint check. Three reset synchronizer first
stages (``u_core_reset_sync``, ``u_core_reset_ring_sync`` and
``u_ring_reset_sync``) count as unconstrained, because ``rst_n`` and
``ring_rst_n`` carry a maximum delay but no input delay. With an input delay
of 0 on each, relative to its own clock, the check passed on the same layout.

Routing trial
-------------

A global route of the placed top (outside the flow, with the reset input
delays added and no layer derating) ended with overflow on 36,085 gcell edges
and 13% of the die over capacity, worst at the crossbar's north-east corner
(255.4, 55.9 um), where it needed 343% of the tracks. Slack fell to -537.7 ps.

=========================  ===========  ========================
Region                     Direction    Overflow (sum of tracks)
=========================  ===========  ========================
over the crossbar          horizontal   17,531
over the banks, channels   vertical     7,105
strip channel              horizontal   2,542
strip channel              vertical     703
=========================  ===========  ========================

The crossbar blocks M2, M4 and M6, so nothing can run east to west over it,
and the only horizontal ways west of the strip are the 11.88 um strip channel
and M6 over the banks. After placement 764 nets cross the cut at x = 200 to
260 um, well under the 3,000 or so tracks there, but 633 of them join two
repeaters, and the repeaters can only stand in the strip channel, which holds
their wires in its roughly 700 horizontal tracks. The overflow over the
crossbar, where there are no horizontal tracks at all, is the router's detour
around that. Halving the M6 and M7 straps (10.8 and 21.6 um pitch) gave
22,305 tracks of overflow on one placement and 37,791 on the next, against
36,311 with the flow's straps, so the straps were left as they are. Every
run had its worst spot on the crossbar's east edge.

Two more trials point at the repeaters. An untimed placement of the same
netlist, which adds no buffers, routed globally without overflow, though 8%
of the die still asked for more than the detailed router is expected to fill. Closing the
strip channel to cells, so that buffers would go into the channels between
the banks, left 0.39 overflow in global placement, and legalization failed.

Floorplan check
---------------

``scripts/check_floorplan.py`` passed all 19 of its checks on this layout and
on the partitions' placed DEFs (bank utilization 53.3%, crossbar 49.9%, bank
chains of 1,990 to 1,991 flops, crossbar chains of 1,850 to 1,851 flops).
``make check-floorplan-bad-case`` runs it on
``tests/cases/floorplan_channel_16um.def``, the plan's first floorplan with
16 um between the strip and the bank row, and requires the failure::

    FAIL hos_top channels: over 12.0 um: strip to bank 0 16.000 um; ...

Open points
-----------

* The top's own 5,399 flops are not on scan chains. With the two chains that
  the package allows they would be 2,700 flops long, over the 2,000 limit, so
  the top needs three. The stitching procedure in flow/lib numbers chains from 0
  and needs a first-chain argument before the top can use it.
* Global placement leaves 0.21 overflow among the repeaters in the channels,
  and legalization moves one of them 178.6 um.
* The top does not yet route (see the routing trial). The next steps to try
  are fewer repeaters on the long westward nets, with their wires taken up to
  M6 over the banks, and inputs of banks 2 and 3 nearer the crossbar's east
  end, which would give up part of its bit interleaving.
* No clock tree, detailed routing, drop analysis or sign-off run yet.

The top's scan chains, the endpoint check on the reset synchronizers, setup
repair at placement and the routing trial were taken up next, in
``hos_top_place_timing.rst`` and ``hos_top_congestion.rst``.

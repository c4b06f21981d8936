hos_top: clock trunk, global route and the first detailed routes
================================================================

These runs took the top from its placement through the clock tree, global
and detailed routing, on the partitions' views written from their routed
databases (record *Partitions closed on extracted wires*). Timing is at SS
with 5% derates and 30 ps of setup uncertainty on estimated wires, unless a
line says otherwise.

Clock trunk
-----------

The partitions' views carry their own trees as a clock tree path (bank
390.5 ps, crossbar 321.8 ps at SS). Left to itself, the tree builder matched
them by putting delay into every branch of the top's tree. It reported
latencies of 467.0 to 941.9 ps at the registers, and the stage's own report
gave::

    top_register_latency_ss_ps 954.9
    u_bank0_clk_arrival_ss_ps 495.2
    u_xbar_clk_arrival_ss_ps 621.8

With 5% derates on about 500 ps of separate branches, hold repair then added
6,902 cells, and the global route overflowed on 11,383 tracks around the
crossbar's east end.

The clock stage now takes the partitions' clock pins off the root, lets the
tree builder build the top's own tree, feeds each partition through a chain
of BUFx12f buffers every 80 um along the strip and the channel above it, and
puts the delay that the partitions' trees need into the root of the top's
tree (eight to ten BUFx4 of 32 to 40 ps), with a few more on the partition
feeds that arrive early. Every partition's registers then see the top's mean
arrival within 5.5 to 12.6 ps on the first run of this trunk. On the final
layout they lie -30.7 to +31.0 ps from the top's mean of 819.7 ps at SS
(``make check-clock``, on estimated top wires), because the delay buffers
come in steps of one cell. Hold repair at the tree stage took 4,148 and then 4,038 cells.

Global route
------------

Three things in the routing stages broke the top's global route, each seen in
the router's congestion report after the repair that follows the first route:

=====================================  ==============  ========================
Repair on the global routes            Cells added     Overflow after the
                                                       incremental route
=====================================  ==============  ========================
Design repair (6,139 "long wires")     19,460 buffers  55,301
Hold repair at a 5 ps margin           3,921           5,956
Setup repair with the scan ports       5,112 buffers,  6,346
timed in the functional mode           9,216 resized
=====================================  ==============  ========================

The top now runs neither design repair nor hold repair on its global routes
(hold waits for the extracted wires of the ECO stage), and its functional
constraints leave the scan ports untimed. With scan_en held at 0 no
functional output depends on scan_in, which each level's equivalence check
in the sign-off runs shows (scan_en at 0, scan_in free). scan_out is read
only while shifting, where the shift mode times it. The
sign-off command's early check accepts the exceptions (``constrained`` and
``exceptions`` pass on the placed top). The global route then ends with 4
tracks of overflow, which the stage now leaves to the detailed router.

At the end of the global route stage the worst setup path runs from bank 3 to
the crossbar, -164.3 ps on 288 ends::

    u_bank3/channel_data[406] (hos_bank)        513.8 1073.0
    station7297/Y (BUFx12f_ASAP7_75t_L)           38.4 1359.6
    station7295/Y (BUFx12f_ASAP7_75t_L)           28.9 1512.6
    rebuffer13540/Y (BUFx3_ASAP7_75t_L)           54.4 1820.7
    u_xbar/in_data[1942] (hos_xbar)                5.1 1825.8
    -164.3   slack (VIOLATED)

The top wire between the two partitions takes 753 ps against the 333 ps of
the partition budget file, through two stations and nine small buffers that
repair put between them.

Detailed route
--------------

The first detailed route did not converge: 98,114 violations after the first
iteration and 76,009 after the eighth, when it was stopped. Most were M6 and
M7 shorts and V6 cut spacing, and the worst 50 um squares lay in the channel
between banks 2 and 3 at 100 to 150 um, in the band where the stations stood::

    Viol/Layer      M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Cut Spacing      0     83      0   1070      0   1214      0    782      0   7509      0
    Metal Spacing  414      0   1225      0   1366      0   2066      0   3820      0   2194
    Short         2008      0   3781      0   2392      0   5646      0  22008      0  18400

The stations filled the lowest 100 um of each channel, so their M6 wires
crossed the channel edges at about 28 wires per micron of height against 12.5 M6
tracks per micron. They now spread over the bank row's whole height less
4.3 um at each end.

With the stations spread over the row's height, the global route ended with
12 tracks of overflow and the detailed route fell from 52,772 violations after
its first iteration to 24,905 after its fourth, where the router stopped
because the count was falling too slowly. The largest groups left were
3,969 M7 shorts, 2,528 M5 end-of-line keep-outs, 2,356 V6 cut spacings and
2,229 M6 shorts, and the most crowded spots lay at (418, 144) and (268, 111)
um.

The crowded places are still in the channels between banks 1 and 2 and
between banks 2 and 3, now at 90 to 145 um. A run that also set the stations
in four columns 2.4 um apart across each channel was far worse (393,197
violations after the first iteration, 216,211 when the router stopped), and
was dropped.

The route with its 24,905 violations was carried to GDS: extraction refuses
it, so the ECO stage made no repair, and the stages after it say so in their
logs. Setup at global route was -153.9 ps on 560 ends, again from bank 3 to
the crossbar, and 4,038 hold cells went in at the tree stage.

=====================================  ==========  ===========  ===========
Top                                    3_place     4_cts        5_1_grt
=====================================  ==========  ===========  ===========
Setup WNS at SS (ps)                   -26.2       -36.8        -153.9
Hold WNS at FF (ps)                    not timed   +4.3         -0.1
Overflow (tracks)                                               12
Cells (taps included)                  26,537      31,193       35,487
Cell area (um2)                        4,839       5,215        6,087
=====================================  ==========  ===========  ===========

A register stage on the channels
--------------------------------

The bank-to-crossbar wires need about twice the 333 ps that the budget gives
them. A register stage at the top on every channel bit would give each half
a whole period. The bench's workload run was made on a copy of the RTL with
such a stage (2,136 registers between ``channel_*`` and the crossbar's
``in_*``, the valid bits reset with the crossbar), in the simulator, with the
crossbar's buffer at its present depth and one entry deeper:

=========================  ==============  ==============
Workload run               Depth 5         Depth 6
=========================  ==============  ==============
Gathers per cycle          5.334           8.000
Commits per cycle          1.484           2.000
Gather latency (cycles)    31 (fails)      10
=========================  ==============  ==============

At depth 5 the credit loop of each channel grows by one cycle and the
crossbar's buffers run dry. At depth 6 the rates hold and the latency meets
its bound of 10 exactly, for 2,136 more registers in the crossbar. The
change is kept as ``runs/patches/channel_register_stage.patch`` (depth 6),
outside ``rtl/``; the figures come from the workload run of the bench on
``rtl/`` with the patch applied (``+test=workload``, seed 1). The change would
need the review that changes of the plan get.

Not checked here
----------------

The top has no extracted timing of its own, since extraction refuses the
shorts. Flat timing (``make flat-timing``) ran with the top's wires estimated
from placement and is marked incomplete: -79.1 ps of setup at SS on 749 ends,
all of the worst from bank 3 to the crossbar, +5.3 ps of hold at FF in the
functional mode and -194.3 ps in the shift mode, where the top's chains pass
from ring registers to core registers.

Partition timing on extracted wires and the bank's last route violations
========================================================================

Extraction in the flow
----------------------

The fill stage extracted the routed crossbar and reported setup and hold, but
the timer keeps its estimates until the extraction is read back as SPEF, so
the figures of the earlier routing record (-77.6 ps of setup, -57.9 and
-30.7 ps of hold) were not from extracted wires. The fill and ECO stages now
write the SPEF and read it back, read the constraints again so that the port
budgets count from the routed tree's mean arrival, and read the SPEF once more
because the output loads of the constraints are timed wrongly until it is.
``6_final.spef`` is kept beside the final DEF, and the partition views read it.
Extraction also drops the router's patches from the database, so every stage
now saves its database and DEF before it extracts. The last column of each
table below comes from the detailed route run again after that change, and
the other columns from before it.

Read that way, the same crossbar layout missed setup by 101.9 ps and hold by
5.7 ps at SS and 12.3 ps at FF::

  Startpoint: group[7].u_output.payload_q[25]$_DFF_P_
  Endpoint: gather_data[1817] (output port clocked by clk)
   363.6  363.6   clock network delay (propagated)
    68.6  432.2 v group[7].u_output.payload_q[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    83.2  548.7 ^ rebuffer5294/Y (INVx6_ASAP7_75t_L)
  -101.9   slack (VIOLATED)

The worst input path was -91.6 ps, from ``in_data[1307]`` through seven hold
cells into ``channel[5].u_buffer.entry[2].payload[27]``.

Crossbar
--------

Three things cost the crossbar its setup. Each input bit feeds five buffer
entries, and the hold cells put on it at the clock tree stage and again at
global route were sized on estimated clock arrivals. On the routed tree some
entries are clocked 40 ps before the registers' mean, so the cells cost setup
there while hold needs none. The output registers of each lane group sit in
the bit slices, up to 230 um from the group's pins, and the register drove
that wire from an SDFHx1, because the scan flops were kept out of every
repair. The 5% derates on about 340 ps of tree take a further 34 ps from every
port path.

We first moved each output register, with its buffers, to the south rows under
its own pin before the tree was built. Setup then met at the clock tree stage
(+7.2 ps), but at global route the switch side missed by 389 ps and 58% of the
die was over capacity, because the long wire was now driven by a NAND2x1 at
the end of the allocator's select path. That move was taken out again.

The runs that followed made three changes:

* hold repair leaves at least 20 ps of setup slack on the path of every cell
  it adds (``hold_setup_margin`` in the crossbar's settings, 0 in the bank's);
* behind the clock tree the resizer may size the scan flops (SDFHx1 to SDFHx4
  in R and L), which put 251 registers on the larger sizes at the clock tree
  stage;
* a new stage ``5_2_eco`` works on the routed database with the extracted
  wires. It takes out the hold cells on paths that miss setup (605), repairs
  setup and hold again, and routes what changed incrementally. The detailed
  router went from 356 violations to none in 6 s.

=============================  ===============  ===============  ===============  ===============
Crossbar                       Earlier layout,  Hold margin,     Flop sizing,     ECO on the
                               extracted        4_cts / 5_1_grt  4_cts / 5_1_grt  extracted route
=============================  ===============  ===============  ===============  ===============
Setup WNS at SS (ps)           -101.9           -56.2 / -86.3    -62.9 / -62.1    -59.6
Setup TNS at SS (ps)           not measured     -29,681 /        -31,275 /        -51,142
                                                -38,207          -56,529
Setup failing ends at SS       not measured     1,223 / 1,655    1,249 / 1,810    1,680
Hold WNS at SS, FF (ps)        -5.7, -12.3      +8.7, +1.1 /     +2.1, +0.2 /     +1.2, -1.2 (1 end)
                                                +5.6, 0.0        +7.0, +0.7
Hold cells (tree, GRT, ECO)    14,819, 1,443    13,540, 1,249    13,528, 1,376    -605, +1,566
Overflow, die over 100%                         0, 7.2%          0, 7.4%
Router violations              0                                 0                0
Cell area (um2)                9,827            9,271 / 9,550    9,256 / 9,557    9,607
Utilization                    67.7%            63.8% / 65.7%    63.7% / 65.8%    66.1%
=============================  ===============  ===============  ===============  ===============

The sign-off command's slack check on the ECO layout (before its detailed
route was run again, -59.4 ps in the flow) passes its electrical items and
finds hold short by a few picoseconds on one input at TT and FF, with setup at
SS short on both sides of the partition. On the layout before the hold cells
were taken out, the input side missed by 53.5 ps on 403 ends::

  fail setup/func/SS: -0.037597 ns (at least 0), in_data[98] to channel[0].u_buffer.entry[2].payload[98]$_DFF_P_/D; 112 of 26290 endpoints miss
  fail output_setup/func/SS: -0.030158 ns (at least 0), group[0].u_output.payload_q[213]$_DFF_P_/QN to gather_data[213]; 577 of 2127 endpoints miss
  fail hold/func/FF: -0.002928 ns (at least 0), in_data[766] to channel[2].u_buffer.entry[1].payload[254]$_DFF_P_/D; 2 of 26290 endpoints miss
  PASS  electrical   13 of 13 items passed

The flow reads the output paths about 30 ps worse than the sign-off command
does (-59.4 against -30.2 ps), so the flow's figures for the output paths are
the cautious ones.

The crossbar is not closed. The output paths cannot be fixed by placement,
because the switch side has about 100 ps to spare at the allocator's select
and the wire needs about 200. It needs one of three changes outside the
layout flow: the south pins ordered by bit like the north edge (which moves
the lane-group wiring to the top), a register after the switch in each slice
(one more cycle from grant to gather port), or a larger share of the period
inside the partition for the ``gather_*`` outputs in the partition budgets.

Bank
----

The detailed route of the bank was run to its end from the earlier global
routes. It fell to 34 violations in its tenth round and stopped at 56 after
704 s, 39 of them within 4 um of the south-west SRAM's pin-edge
corner (33 to 39 um, 31 to 38 um), the rest at the pin edges of the other
SRAMs::

  violation type: Short
    srcs: net:_10658_ net:_14355_
    bbox = (34.2610, 36.0000) - (34.4510, 36.0240) on Layer M4

A second call from those wires stopped at 31. We then tried clearing the rows
below both south SRAMs' corners with placement blockages in the clock tree
stage. Global routing still asked for 141% of the router's capacity at the
same corner, and setup at global route fell from -39.1 to -77.7 ps, so that
was dropped without a detailed route.

Global routing now takes 30% of the tracks on M2 to M5 out of a 12 um square
at each of those corners (``route_relief`` in the bank's settings), so that
the wires that only pass the corner go round it. The global router could not
keep the squares under their reduced capacity (318 tracks over it at the end,
all on edges with free tracks), but the detailed route closed far faster:

===================================  ==============  ==============
Bank, detailed route                 Every track     30% held back
                                     counted         at the corners
===================================  ==============  ==============
Violations after rounds 1, 2, 3, 4   22,221, 13,186  17,996, 1,406
                                     3,834, 3,130    229, 2
Violations at the end                56 (704 s)      2 (65 s)
===================================  ==============  ==============

The violations that are left (two after the route, five after the ECO stage)
all lie where a north SRAM stands on a south one. The lowest pin of each north SRAM
(``u_subbank0.u_sram.u_macro/rd_out[0]`` and ``u_subbank1``'s) is on the M4
track 48 nm above the joint, and its wire breaks the spacing to the south
SRAM's M4 obstruction::

  violation type: Metal Spacing
    srcs: net:_10138_ inst:u_subbank2.u_sram.u_macro
    bbox = (34.2940, 82.8960) - (34.3300, 82.9440) on Layer M4

The router cannot move the pins or the obstruction. The floorplan needs a gap
between the stacked SRAMs of at least one M4 pitch above the joint, which
moves the north SRAMs and so changes the placement. On that placement the
ECO stage met setup (+0.9 ps at SS) and hold (+21.2 ps at SS, +10.2 ps at FF)
on the extracted wires.

The bank's placement was made again while these runs went on, after its read
queues grew to eight entries (10,314 flops, 10,138 before), so the bank was
run again from it, with the corners held back and the scan flops free to be sized. Its
detailed route went from 19,126 violations to 2 in 80 to 112 s. At global route four
ends from ``u_subbank2.u_arbiter.merge_pending`` into that sub-bank's SRAM
missed by up to 201.8 ps, and the ECO stage repaired them on the extracted
wires. It added 1,471 hold cells, most of them to pad ends to the 5 ps margin.

===============================  ==============  ==============  ==============
Bank, current placement          5_1_grt         5_2_route,      5_2_eco,
                                                 extracted       extracted
===============================  ==============  ==============  ==============
Setup WNS at SS (ps), ends       -201.8, 9       -163.7, 4       +4.7, 0
Hold WNS at SS, FF (ps)          +13.3, +4.6     +14.3, +7.7     +15.2, +9.2
SRAM hold at FF (ps)                             +27.4           +29.0
Router violations                                2               2
Cell area (um2), utilization     8,183, 57.7%    8,183, 57.7%    8,262, 58.2%
===============================  ==============  ==============  ==============

The sign-off command's slack and electrical checks pass on this layout, with
6.6 ps of setup and 9.0 ps of hold to spare (paths at the SRAMs are estimates,
because its timing view is typical only)::

  PASS  electrical   13 of 13 items passed, 273 s
  PASS  slack        36 of 36 items passed, 274 s
  figures: period_ns=0.909 setup_slack_ns=0.006609 hold_slack_ns=0.008989

Not checked here
----------------

No whole sign-off run was made, and DRC, LVS, IR drop and the views from the
routed databases were not run. The crossbar's slack check ran on its ECO
layout before the detailed route was run again for the router's patches (the
flow's figures moved by 0.2 ps), and the bank's on its final layout. The
placement stages were not run again, since no change reaches them. The
crossbar's clock check was stopped after 50 minutes without an answer, so it
counts as failing. The ECO stage times the wires that it adds on estimates
until the fill stage extracts them again. A smaller tree insertion
delay, which would take some of the derate off every port path, was not
tried.

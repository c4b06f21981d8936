First placed bank
=================

We placed the bank from the depth-4 netlist (38,408 cells, 9,217 flops) with
its SRAMs in two columns facing the central channel, all flops swapped to
SDFH, five chains stitched by location and a scan enable tree. Timing is at
SS (0.63 V, 100 C) with ideal clocks, 5% derates, 30 ps of setup uncertainty
and wires estimated from the placement. The SRAM has a typical view only, so
paths through it are estimates.

Outline
-------

The core is sized for 52% from the placed cell area of a trial at a larger
outline (7,079 um2 with taps), so the core less the macros is
7,079 / 0.52 = 13,614 um2 and the core 19,838 um2. Four banks in a row with
12 um channels, over a 12 um gap and the 59 um south strip, keep the top near
2.2:1 when the core is about 121 by 164 um.

==========================  ==========================
Die                          123.336 x 165.780 um
Core                         121.176 x 163.620 um (2244 sites, 606 rows)
SRAMs                        x 1.080 and 89.006 um, y 36.096 and 82.896 um
North rows, south rows       35.0 um, 35.0 um
Central channel              54.7 um between the macros
==========================  ==========================

Results
-------

====================================  ==========
Cells (without 2,076 taps, 4 SRAMs)   42,196
Flops, clock gates                    9,217, 18
Buffers                               2,452
Utilization, core less SRAMs          51.5%
Worst setup slack                     -36.9 ps
Total negative slack                  -516 ps (54 ends)
Scan chains                           5, of 1,843 and 1,844 flops
====================================  ==========

The worst paths::

    stale_update$_SDFF_PP0_               stale_update (port)        -36.9
    u_offers.candidate_row[11]            u_offers.offer_generation  -25.5
    u_offers.offer_slot[0]                u_offers.candidate_row[0]  -17.8
    commit_slot_q[3]                      u_subbank*.u_write_queue.g_entry[*].drop_q  -13.1

The first is a port path. The flop sits about 20 um from its pin and, having
QN only, needs an inverter before the pin, so 280 ps arrive against 243 ps.
The next two run through the offer search and the generation read in one
cycle. The last is the generation check of an update, which marks the entry
to drop in the same cycle. These three are for the RTL.

Local utilization
-----------------

``flow/hos_bank/local_utilization.tcl`` measures the cell area over the row
area in each part of the core.

==============  ===========
Part            Utilization
==============  ===========
North rows      50.7%
Channel         57.3%
North half      59.0%
South half      55.7%
South rows      52.9%
==============  ===========

The north rows are far from the 70% that the design review expected, because
global placement spreads the cells to its target density. Where the flops went
is another matter. We counted them from the DEF:

===============  =====  ==========  ==========  =====
Flops            North  Channel N   Channel S   South
===============  =====  ==========  ==========  =====
Tags             60%    33%         7%          0%
Write queue 0    0%     9%          40%         51%
Write queue 1    0%     9%          38%         52%
Write queue 2    0%     0%          24%         76%
Write queue 3    0%     0%          29%         71%
Read queues      0%     0%          0%          100%
Output stage     0%     0%          0%          100%
===============  =====  ==========  ==========  =====

Tag state lies in the north rows as planned. The write queues of the two
south SRAMs lie beside them, but those of the north SRAMs also settled in the
south half, next to the commit port registers. Every entry loads all 271 bits
of the commit register, which outweighs the 271 head wires to the SRAM's write
pins, so the placer pulls the queue toward the ports. Their head data then
runs about 50 um up the channel to the north SRAMs. This path is not among the
worst, but the wires cross the channel, so routing must confirm it.

Guides that failed
------------------

We first tried to hold the queues beside their SRAMs, and the tags in the
north rows, with placement regions. Global placement treats a region as a
fence for every other cell too, so the channel quarters held only queue
flops, the mux and address logic were pushed out of the channel, and the
rest of the bank was packed into the south rows.

Both runs below used the trial outline (130.0 by 176.6 um of core), before it
was shrunk to 52%.

==================  ===========  =======
Run                 With guides  Without
==================  ===========  =======
Worst setup slack   -517 ps      -7.8 ps
Buffers             9,658        2,807
==================  ===========  =======

The guides were removed. Soft guidance, such as partial
blockages that hold the south rows below the target density, is untried.

Not checked
-----------

Congestion and routing, the hold into the SRAMs, IR drop and the clock tree
are not judged at this stage. ``signoff run --early`` has no configuration
for the bank yet, so the tap rule was not checked by the sign-off command.

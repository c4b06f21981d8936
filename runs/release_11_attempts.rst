Release 1.1: three attempts at the die area
===========================================

Release 1.0 met every goal but the die area: 571.968 x 273.78 um (156,593
um2) against 145,116 um2, with an 85.32 um crossbar that carried every
channel's spread inside (attempt 1). This record holds the two further
attempts, each at the outline that the goal allows with the banks unchanged:
571.968 x 253.53 um, 145,011 um2, a crossbar core of 241 rows (65.07 um).
Both are derived in the specification, section Attempts at the area goal,
which also holds the third attempt's reasoning as it was written before its
run. All runs are on this machine at eight threads, with the bank of release
1.0 (rebuilt: 627 hold cells and 52.0%, as recorded for release 1.0).

=======  =======  ===========================  =========================  ===============================================
Attempt  Commit   Crossbar                     Top                        Verdict
=======  =======  ===========================  =========================  ===============================================
1        28f2f9d  196.56 x 85.32 um core,      571.968 x 273.78 um,       every check passes but the die area (record
                  every spread inside          156,593 um2                *Release run*, and *Release 1.1 run*)
2        f4782fe  270.0 x 65.07 um, closed     global route -42.8 ps,     the top does not route: 5,483 violations left
                                               one overflowed edge        between x = 150 and 225 um
3        5c029fc  270.0 x 65.07 um, routed     routes clean, global       the crossbar misses setup (-30.9 ps), its
                  clean, does not close        route -24.2 ps             utilization (53.2%) and its hold cells (5,113)
=======  =======  ===========================  =========================  ===============================================

The release goes on with attempt 1, the only layout that passes every other
check; the die area stays in sign-off's pending list.

Attempt 2: the top spreads banks 0 and 1
----------------------------------------

Crossbar
~~~~~~~~

The first layouts of the 241-row crossbar showed that its width is set by
its cell area, and that the repair after the clock tree decides that area:

===============  ===========  ==========  ===========  ============  ===================================
Core sites       Cell area    Utiliz.     Hold cells   Setup at SS   Repair after the tree
===============  ===========  ==========  ===========  ============  ===================================
4,761            8,928.8 um2  53.4%       2,219        +11.5 ps      design, then setup: 11,648 buffers
                                                                     taken out, 7,748 put in
5,000            9,661.1 um2  55.0%       2,688        +0.8 ps       design, then setup: 846 out, 2,975
                                                                     in; every later step taken back
4,900            9,531.3 um2  55.4%       2,348        -76.3 ps      as 5,000: 744 out, 2,957 in
5,000 (commit)   8,829.9 um2  50.3%       2,395        +7.7 ps       setup, then design (9 buffers),
                                                                     then setup again
===============  ===========  ==========  ===========  ============  ===================================

Design repair buffers every net that meets its limits only narrowly (6,348
of them after the tree), and setup repair then has to take those buffers out
again on the long wires across the core. At 4,761 sites it did; at 4,900 and
5,000 its buffering step was taken back and every later step with it, so the
buffers stayed. With setup repair first, design repair found only 9 nets to
buffer, and the core came to 50.3%. That order is in the crossbar's tree
stage from commit 3a54e51 on.

The committed crossbar: no overflow on its global route, M4 58.0% and M6
61.2% used, the tightest tile at 117% and 11.3% of the die over 100%; its
detailed route ends with no violation. Setup +7.7 ps at SS and +123.9 ps at
FF, hold +14.2 ps at SS and +10.5 ps at FF (flow report after fill), 2,395
hold cells (``scripts/count_hold_cells.py``; 898 port buffers grown into
delay cells, not counted), utilization 50.3% (``make check-utilization``).
The spread inputs took their least delays from the generated block (780 of
1,068 above the base, longest wire 188.4 um).

Top
~~~

The top was placed with the committed crossbar's views: 1,627 corridor
repeaters on the 1,072 nets of banks 2 and 3, 1,072 spread nets of banks 0
and 1 kept from repair (longest 188.4 um between pins), 44 repeaters on the
842 bus nets to banks 0 and 1. After the tree, setup +10.7 ps and hold +5.4
ps at SS; 708 inputs delayed at their buffers, 605 hold cells.

The global route ended with one overflowed gcell edge (M5) and setup -42.8
ps at SS on 31 ends, all ten listed paths from commit inputs to the top's
own lane 0 buffers of the commit front end, inside the goal of -45 ps. It
asked up to 150% of the tracks at (182.4, 88.9) um, with 5.3% of the die over
100%. The picture of the placed top and the map of the tracks that the
global route asks for:

.. image:: attempts/attempt2_top_placed.png

.. image:: attempts/attempt2_top_global_route.png

(Both generated: the first by ``flow/hos_top/picture.tcl`` on the placed
DEF, the second by ``scripts/congestion_map.py --guides`` on the global
route's guides; red is horizontal demand, blue vertical.)

Detailed route
~~~~~~~~~~~~~~

The detailed route ran on the same pins with the crossbar views of the
5,000-site layout before the repair order changed. It went from 27,614
violations to 22,909, 11,745, 7,178, 6,241, 5,802 and 5,483 in seven
iterations, the last ones at 7 to 10 minutes each, and was stopped there as
not converging. Of the 5,483 violations, 3,525 lay in the 12 um gap over
the crossbar, 1,957 in the lowest 20 um of bank 1 and one in the crossbar's
area; 4,542 of them between x = 160 and 220 um. By layer: M4 1,763, M6 1,674, M7 648, M2
495, V6 437. By kind in the gap: end-of-line keep-out 1,515, shorts 828,
end-of-line spacing 608.

Cause
~~~~~

This is the spread table's densest line, x = 180 um, bank 1's west channel
pins: 1,234 wires (532 spread, 702 bus) against the gap's 401 tracks and the
M6 over bank 1, and every wire that climbs onto that M6 needs an M7 track
over bank 1 and vias at both ends. The design review had found the line
planned at about 100% of its tracks (design review, row 32). 412 of the 1,234
wires are bank 1's own channel bits.

Attempt 3: bank 1 straight down, the crossbar spreads it
--------------------------------------------------------

Bank 1's channels enter the crossbar's north edge right under its pins, in
its own pin order (within 0.3 um of the bank pin's x), and bank 0's stay
bit-interleaved over the rest of the edge. The spread block was written
again for these pin places (318 inputs above the base, longest wire 182.9
um). The specification's count put the crossbar's cut at 2,024 wires on its
worst line (88%), and the top's densest line at 884 wires.

Crossbar
~~~~~~~~

The global route ended with no overflow, but with M4 62.4% and M6 65.9%
used and 29.4% of the die over 100% (tightest tile 119%); setup was -54.0 ps
at SS after its repair, on 97 ends, and the cell area had grown to 9,331.8
um2. The detailed route ends with no violation. After fill: setup -30.9 ps
at SS on 107 ends (TNS -834.8 ps), +73.1 ps at FF; hold +19.9 ps at SS and
+5.4 ps at FF; utilization 53.2%; 5,113 hold cells, with only 373 port
buffers grown into delay cells. A timing session of its own on the final
database and its SPEF (SS only) counted 141 failing ends: 138 channel inputs
to their buffer entries, bank 1's channels 2 and 3 (40) and the corridor's
channels 4 to 7 (98), and three switch outputs. The worst,
``in_data[884]`` to ``channel[3].u_buffer.entry[3].payload[116]``, crosses
50 ps of unbuffered wire from its pin before its first inverter.

.. image:: attempts/attempt3_crossbar_global_route.png

(Generated by ``scripts/congestion_map.py --guides`` on the crossbar's
global route guides.)

Top
~~~

Placed and routed with the third attempt's crossbar views: 1,627 corridor
repeaters, 1,072 nets into the north edge kept from repair (bank 0's spread,
bank 1's straight drops), 50 bus repeaters; 682 inputs delayed, 627 hold
cells. The global route ended with no overflow, the tightest tile at 121% at
(238.3, 87.8) um and 3.7% of the die over 100%, setup -24.2 ps at SS on 13
ends (commit inputs to the lane 0 buffers again). The detailed route went
from 18,525 violations to 4,293, 133, 16 and down to none in 17 iterations.

.. image:: attempts/attempt3_top_placed.png

.. image:: attempts/attempt3_top_global_route.png

Cause
~~~~~

Taking bank 1's channels off the top cleared the top, and put their spread
back into a crossbar that is 65 um tall: its global route went from 11.3% to
29.4% of the die over 100%, its repair added about 500 um2 of buffers, and
the channel inputs, whose inside share is 300 ps, now run up to 200 um from
the pin to their entries. Bank 1's channels also lost the long top wires
whose least delay had spared them hold cells, which is most of the step from
2,395 to 5,113 hold cells.

What limits the die
-------------------

Along the line under bank 1's west pins, the channels of banks 0 and 1 and
the buses of both banks need about 2,900 horizontal wires between the
crossbar's cut and the top's, and the goal leaves 65 um of crossbar (2,290
free tracks) and a 12 um gap (401 tracks) for them, with M6 over bank 1. The
second attempt put the load on the top, whose gap does not route; the third
put it on the crossbar, which then misses its timing, area and hold budgets.
The third attempt's failures are each on the crossbar's side of a budget:
bank 1's channels now cross the gap as single drops of about 12 um, so their
top-wire share of 419 ps could move inside, and a wider core would take the
utilization back to 50%; neither was tried in this release, which ends the
three attempts that the plan allows.

Partition routing, fill and GDS
===============================

Both partitions were routed from their clock-tree databases with signals and
clocks held to M2-M5 in the bank and M2-M6 in the crossbar. The global route
stage (``5_1_grt``) repairs setup and hold on the routed estimates and checks
antennas. ASAP7's technology LEF has no antenna rules, so ``check_antennas``
found nothing on either partition and no repair ran. The detailed route is
``5_2_route``, and ``5_3_fill`` fills every row with plain fillers of all three
threshold flavours and times the layout on extracted wires. ``6_final`` writes
the database, DEF and netlist, and ``flow/stages/gds_merge.py`` streams the DEF
with the kit's cell GDS through the platform's layer map. The platform ships no
GDS for ``fakeram7_64x256``, so that cell stays empty in the GDS and the
sign-off decks treat it as a black box.

The fill stage first stopped on ``[ERROR DPL-0050] No fillers found for
LVTN``, because rows next to LVT cells need LVT fillers. It now lists the
fillers of every flavour.

Crossbar
--------

Global routing started with 709 tracks of overflow and ended with none after
two extra passes. The tightest place is at the south pins (116% of what the
detailed router can fill). Repair on the routed estimates took setup at SS
from -114.9 to -96.9 ps with 1,443 more hold cells. The detailed route then
ran before its timing had been judged, because make ran the stages in one
call. It finished in 34 s with no violation::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

On extracted wires the output paths improved and the input paths got worse,
because the hold cells on the input bits lengthen their setup paths::

  Startpoint: in_data[1280] (input port clocked by clk)
  Endpoint: channel[5].u_buffer.entry[4].payload[0]$_DFF_P_
                             -77.6   slack (VIOLATED)

===========================  ==============  ==============  ==============
Crossbar                     4_cts           5_1_grt         5_3_fill
===========================  ==============  ==============  ==============
Setup WNS, TNS at SS (ps)    -56.2, -29,868  -96.9, -69,975  -77.6, -7,278
Setup failing ends at SS     1,417           2,918           257
Hold WNS at SS, FF (ps)      +14.3, +4.2     +10.6, +1.0     -57.9, -30.7
Hold failing ends at SS, FF  0, 0            0, 0            208, 249
Overflow (tracks)                            0
Router violations                                            0
Cell area (um2), util.       9,380, 64.6%    9,827, 67.7%    9,827, 67.7%
===========================  ==============  ==============  ==============

The crossbar is not closed. Its output registers must move toward their lane
groups' pins, and the input hold cells must be repaired again on extracted
wires.

Bank
----

Global routing ended with no overflow after nine extra passes (93, 23 and 1
track in the last three). It warned that 12% of the die asks for more than
the detailed router can fill, up to 136% near (35.3, 35.3) um, which is the
pin edge of the south-west SRAM. Repair on the routed estimates took setup at SS from -101.7 to
-39.1 ps on 9 ends, with hold met at both corners and 1,443 more hold cells.
The detailed route was started at that point, since nine ends within 5% of
the period were left, and it was still converging when this record was
written (22,221, 13,186, 3,834, 3,130 and 2,698 violations after its first
iterations), so no routed figures of the bank are given here.

=============================  ==============  ==============
Bank                           4_cts           5_1_grt
=============================  ==============  ==============
Setup WNS, TNS at SS (ps)      +0.1, 0         -39.1, -178
Hold WNS at SS, FF (ps)        +14.0, +7.9     +18.7, +2.5
SRAM hold at FF (ps)           +22.0           +25.3
Overflow (tracks)                              0
=============================  ==============  ==============

Not run
-------

The sign-off command's slack and electrical checks were started on the
crossbar's final layout and had not finished. No whole sign-off run was made
on either partition, and DRC, LVS, IR drop and the partition views from the
routed databases are still to be run.

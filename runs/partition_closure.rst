Partitions closed on extracted wires: the gather budget and the SRAM gap
========================================================================

The first routed partitions left two misses (record *Partition timing on
extracted wires and the bank's last route violations*). The crossbar's gather
outputs missed setup by 30.2 ps at sign-off, because their registers sit in
the bit slices, up to 230 um from the pins, and the 273 ps inside share could
not carry that wire. The bank's route kept two M4 spacing markers where each
north SRAM stood directly on the south one.

Changes
-------

* The crossbar's gather outputs now take 55% of the period outside (500 ps)
  and keep 409 ps inside. The top wire from those pins to the gather ports
  lies straight below them and is a few microns long, so the 150 ps that the
  top keeps for it (909 - 30 - 409 - 320) is ample. The constraints, the
  partition budget file and the sign-off port entry say the same.
* The north SRAMs of the bank stand four M4 tracks (0.192 um) above the south
  ones, so that the wire to each north SRAM's lowest pin clears the south
  SRAM's obstruction.

Both partitions were run again from the floorplan with ``make gds-hos_bank``
and ``make gds-hos_xbar`` (4 threads each).

Results
-------

Timing is at SS with 5% derates. The last two columns are on extracted
wires.

=============================  ===============  ===============  ===============  ===============
Bank                           4_cts            5_1_grt          5_2_route        5_2_eco
=============================  ===============  ===============  ===============  ===============
Setup WNS at SS (ps)           -0.6             -10.8            +1.4             +3.9
Hold WNS at SS, FF (ps)        +21.0, +6.3      +16.7, +5.2      +18.0, +4.5      +25.6, +8.1
SRAM hold at FF (ps)           +17.6            +22.3            +31.0            +30.9
Hold cells added               3,751            0                                 1,156
Router violations                                                0                0
Cell area (um2), utilization   8,043, 56.7%     8,141, 57.4%                      8,205, 57.8%
=============================  ===============  ===============  ===============  ===============

=============================  ===============  ===============  ===============  ===============
Crossbar                       4_cts            5_1_grt          5_2_route        5_2_eco
=============================  ===============  ===============  ===============  ===============
Setup WNS at SS (ps)           +11.2            -1.1             -21.2            -0.1 (1 end)
Hold WNS at SS, FF (ps)        +4.9, +0.6       +1.8, -0.6       -0.1, -1.3       +0.9, +4.4
Hold cells added               13,126           included above                    1,076 (113 taken out)
Router violations                                                0                0
Cell area (um2), utilization   9,102, 62.7%     9,409, 64.8%                      9,464, 65.2%
=============================  ===============  ===============  ===============  ===============

The sign-off command's slack and electrical checks pass on the new crossbar
(``--only slack,electrical``)::

  PASS  electrical   13 of 13 items passed, 858 s
  figures: period_ns=0.909 setup_slack_ns=0.001007 hold_slack_ns=0.001924

Every slack item passes in that run. The check itself failed only on its
pending row for the crossbar's slack, which has since been removed. On the
bank, ``--only slack,electrical,clocks`` passes with setup +4.7 ps and hold
+8.8 ps, and with every port register within the clock check's bar.

The bank's detailed route ended with no violation in 157 s, against two
markers before. Our own clock check (``make check-clock``) gives a register skew of 50.2 ps at SS and 28.7 ps at FF in the bank and
40.0 and 22.8 ps in the crossbar. The SRAM clock pins sit 32.6 ps ahead of
the bank's register mean at SS and 12.8 ps at FF, against the 40 ps that the
tree stage aims for.

What is still open
------------------

* Utilization after routing is 57.8% in the bank and 65.1% in the crossbar
  (``make check-utilization``; the flow's report gives 65.2%),
  against 52% and 50%. Hold repair is most of the difference: 4,907 hold
  cells in the bank and about 14,000 in the crossbar, whose 2,136 input bits
  each feed five buffer entries and are constrained with no minimum delay
  outside. The budget of the plan was 1,000 cells per bank.
* The SRAMs have a typical timing view only, so every path through them is
  an estimate.

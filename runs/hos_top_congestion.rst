hos_top: routability of the partitions' long nets
=================================================

The placed top did not route globally. The east banks' 1,064 channel wires,
and the commit and request buses to the west banks, run some 200 to 450 um
west, and placement put all of their repeaters in the 11.88 um channel between
the bank row and the strip. These runs moved the repeaters into the three
north-south channels between the banks, so that the wires cross the banks on
M6. Each idea was judged at global route (``make route-trial-hos_top``, which
writes ``reports/3_groute_congestion.rpt`` and a map of it drawn by
``scripts/congestion_map.py``), with the same floorplan, 11.88 um channels and
placement settings throughout.

Cause
-----

On the placed top with setup repair, global route ended with 86,349 tracks of
overflow and slack of -485.1 ps::

    Layer     Resource     Demand   Usage (%)   Max H / Max V / Total Congestion
    M2         1193745     333405     27.93%        5 /  0 / 20045
    M4         1121212     377864     33.70%        7 /  0 / 20847
    M6         2639543     541197     20.50%        3 /  0 / 21292
    Total     10588955    2465621     23.28%       15 / 13 / 86349
    Tightest area (255.4, 57.0) (257.6, 59.3) um: 655% of what detailed routing can fill

Of the top's 13,006 buffers and inverters, 8,049 stood in the channel above
the strip and 330 in the channels between banks. Bit 19 of bank 3's channels, for example,
passes six buffers at y = 70 to 71 um on its way from x = 448 to 22 um. The
map shows the horizontal overflow over the east half of the crossbar, which
has no horizontal layer free, and vertical overflow over the lower edge of
bank 1. The nets listed there join two repeaters in the channel, such as
``load_slew9643`` at (277, 70) um and ``rebuffer2711`` at (188, 65) um, and
the router took them over the crossbar when the channel was full. M6 over the
banks, which has about 2,200 free tracks in the bank row's height, carried
little of this.

Fix
---

Before the timed global placement, each two-pin net between a partition pin
and a pin across one or more channels between banks gets a buffer (a
station) in the middle of every such channel. Each net takes its own height
in the lowest 100 um of the channels, ranked by the x of its driver, so that
its wires run straight over the banks on M6 from station to station. The
stations are then legalized and fixed. 4,136 stations serve 2,664 nets: every
channel bit whose crossbar pin lies across a channel from its bank, and the
commit, request and offer nets that cross one.

=====  ===================================  ========  =========  =========
Run    Stations                             Placed    Global     Global
                                            WNS (ps)  route      route
                                                      overflow   WNS (ps)
=====  ===================================  ========  =========  =========
1      none                                 +72.7     86,349     -485.1
2      1,441 BUFx4, added after the timed   +51.1     86,335     -817.5
       placement, movable
3      4,136 BUFx4 (RVT), before it, fixed  -68.5     3,442      -327.8
4      4,136 BUFx12f (LVT), fixed only      +29.9     99,379     -740.1
       through global placement
5      4,136 BUFx12f (LVT), fixed           +10.1     4          -221.8
=====  ===================================  ========  =========  =========

Run 2 came too late: the timed global placement had already buffered most
of these nets in the channel above the strip, so only 1,319 nets were still
plain. In run 4, setup repair took out 8,160 buffers, most of them stations,
and only 49 stations were left between the banks. Run 3 showed that fixed
stations cure the overflow, and its four failing paths, all from bank 3 to the
crossbar, ran through a weak BUFx4 station followed by a large buffer that
repair added beside it. The flow keeps run 5. Its report::

    Layer     Resource     Demand   Usage (%)   Max H / Max V / Total Congestion
    M2         1193785     236165     19.78%        1 /  0 / 2
    M4         1121212     303491     27.07%        1 /  0 / 1
    M6         2639543     844184     31.98%        1 /  0 / 1
    Total     10588995    2669066     25.21%        3 /  0 / 4
    Tightest area (273.6, 133.4) (275.9, 135.7) um: 180% of what detailed routing can fill

===================  ==========  ==========
Layer                Run 1       Run 5
===================  ==========  ==========
M2                   20,045      2
M3                   8,534       0
M4                   20,847      1
M5                   8,947       0
M6                   21,292      1
M7                   6,684       0
total                86,349      4
die above 100%       17.6%       16.6%
===================  ==========  ==========

Slack at global route is still poor (-221.8 ps, 276 failing endpoints, all
from bank 3 to the crossbar). The worst path passes three stations and then
four small buffers that repair put on the last leg, from the station west of
bank 1 to a crossbar pin at the far west end::

    u_bank3/channel_data[261] (hos_bank)          88.8
    station5495/Y (BUFx12f_ASAP7_75t_L)   15.1 fF  586.1
    load_slew20991/Y (BUFx3_ASAP7_75t_L)  45.8 fF  744.2
    rebuffer17018/Y (BUFx2_ASAP7_75t_L)   10.0 fF  940.2
    u_xbar/in_data[1797] (hos_xbar)              1019.5   slack -221.8

Partition pins
--------------

All four banks use one abstract, placed R0. Their channel outputs (534 pins)
sit in the middle of the south edge, at x = 33.6 to 89.8 um of the bank, and
the commit inputs at its west end (x = 1.2 to 33.4 um). Swapping the two
groups, so that the channel outputs take x = 1.2 to 57.4 um in the same order,
shortens the channel wires of three banks, measured from pin to pin in x:

======  =================  =================
Bank    Longest now (um)   Longest swapped
======  =================  =================
0       164.4              196.8
1       169.5              137.1
2       304.5              272.1
3       439.5              407.1
======  =================  =================

The commit buses, which come from the strip to the east of banks 0 to 2, would
also become shorter. This gains about 32 um on the worst paths of the top but
is not needed for routability, so it is left to the partition's owner.

Not checked
-----------

* Detailed routing was not run. 16.6% of the die still asks for more than the
  detailed router is expected to fill, most of it along the lower edges of
  the banks where the stations' wires rise to M6.
* The router lists at most 10,000 overflowing gcell edges of each kind, so the
  maps of runs 1 and 4 are partial.
* No layer ranges were set on nets. The stations alone put the wires on M6
  and M7, and the M6 demand rose from 20.5% to 32.0% of its tracks.
* Setup repair at global route, and hold, were not run.

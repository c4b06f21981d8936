Channel transport and the crossbar's shape
==========================================

In the first full pass the crossbar took its inputs bit-interleaved on its
north edge, so the top spread every channel across the crossbar's width and
carried the channels of banks 1 to 3 over the banks, with 4,078 repeater
stations in the 12 um channels between banks. The detailed route stopped at
24,905 violations in those channels, and setup missed by 102.2 ps from bank 3
to the crossbar at sign-off, where the top wire took about 750 ps.

Changes
-------

* The crossbar is 196.56 x 85.32 um (core), tall enough for its horizontal
  cut: 2,154 wires on 3,002 free M4 and M6 tracks, 72%, against 90% at
  67.5 um (specification, section Crossbar). The bank is 130.95 x 163.62 um.
* Each bank's channel pair enters where its wires arrive, in the bank's own
  pin order: bank 0's on the crossbar's north edge under its pins, those of
  banks 1 to 3 on the east edge on M4 and M6, bank 3 at the top. The output
  registers of each lane group stand in a 10.8 um band under the group's
  pins.
* The top carries the channels of banks 1 to 3 down into the strip and west
  to the crossbar, with a BUFx12f every 100 um placed by script along each
  net (2,631 repeaters on 1,608 nets). BUFx4f every 80 um took 75 to 100 ps
  a stage. The stations between banks are gone.
* The nets between banks 0 and 1 and the top's registers get repeaters along
  the channel over the crossbar where they are longer than 100 um (39 on 842
  nets). Repair leaves all these nets alone. Left to it, bank 0's commit bus
  met the bank through BUFx2 and BUFx3 buffers and missed by 173 ps at
  global route, and buffers it put over the crossbar were pushed into the
  rows under it, where the gather ports' wires overflowed by 21,308 tracks.
* A fence of the strip's west end for those registers was tried and dropped:
  the top's tree then had 106 ps of skew and setup missed by 281 ps.
* The crossbar sits 6.528 um up (on the M4 and M6 grid) over eight rows for
  the gather ports' buffers, and every top port meets a BUFx2.

Deciding run
------------

Global route of the top on the routed partition views (scripts of commit
``d85b14d``, 12 threads), judged before any detailed route. The picture is
``doc/layout_top.png`` and the usage map ``doc/congestion_top.png`` (red for
horizontal, blue for vertical tracks asked for by the guides, full colour at
100% of a 2.28 um tile's tracks; at most 110%, 47 tiles over 90%).

::

    M4    1810513   412203   22.77%   0 /  0 /  0
    M6    3227650   339180   10.51%   0 /  0 /  0
    Total 14317199 1662573   11.59%   0 /  0 /  0
    setup_ss_worst_slack_ps 10.1   setup_ss_violations 0
    hold_ff_worst_slack_ps -7.6    (repaired on the extracted wires)

=============================  =====================  ======================
Global route                   First full pass        Now
=============================  =====================  ======================
Overflow (tracks)              12 (allowed through)   0
Setup WNS at SS (ps)           -153.9                 +10.1
Bank 3 channel, worst (ps)     -266.5                 +231.8
Bank 3 top wire (ps)           about 750              322
Repeaters on the channels      4,078 stations         2,631 in the corridor
=============================  =====================  ======================

Channel slack at global route, worst bit of each bank at SS with propagated
clocks: bank 0 +529.2, bank 1 +464.7, bank 2 +371.5, bank 3 +231.8 ps. No
channel net crosses a bank or a channel between banks. The register stage on
the channels (``runs/patches/channel_register_stage.patch``) is therefore not
taken.

The partitions of this run (scripts of commit ``dfc2181``, 5 and 6 threads)
routed with no violation. On their extracted wires the bank had -1.6 ps of
setup at SS on one end and the crossbar +10.1 ps; utilization 53.0% and
51.5%.

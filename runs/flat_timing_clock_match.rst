Flat timing: the partitions' clocks matched as the top drives them
==================================================================

Release 1.3's run (record *Release 1.3 run*) failed one of the project's own
checks: flat timing of the top with every partition expanded missed hold at
FF in the shift mode, by 0.4 ps on A0 and 0.2 ps on B0, on two register
inputs of ``u_commit.g_lane[0].u_alloc_buffer`` behind ``commit_update[0]``.
This record finds the cause, changes the clock targets check and the top's
post-route ECO (commits ``7cc0fc2`` and ``b628f47``), and gives the trial
layouts that chose the change. Every trial reuses release 1.3's partitions
and the top's database up to its ECO stage from that run's build folder,
and builds the top's post-route ECO and final stage again with four
threads. The figures of the release that followed are in the record
*Release 1.4 run*.

Where the hold went
-------------------

Flat timing counts the ports from the mean clock arrival of every register,
and 91% of the registers lie in the partitions (41,272 in the banks, 13,121
in the crossbar, 5,188 in the top's own core). The top alone, in its own
sign-off and in its post-route ECO, counts them from the mean of its own
registers. On release 1.3's layouts, measured in a flat session of the
functional mode with the same netlists and parasitics that ``make
flat-timing`` reads (means midway between early and late, in ps):

===========  =========  =========  ===========  ===========
Registers    Mean, SS   Mean, FF   Against      Against
                                   top, SS      top, FF
===========  =========  =========  ===========  ===========
top core     842.2      474.0
bank 0       836.0      474.0      -6.2         0.0
bank 1       838.3      468.4      -3.9         -5.6
bank 2       841.8      463.6      -0.5         -10.4
bank 3       845.3      467.5      +3.1         -6.5
crossbar     836.7      459.3      -5.5         -14.7
all          839.7      466.9      -2.5         -7.2
===========  =========  =========  ===========  ===========

In the shift mode every register is 5 to 6 ps later, and the flat mean lay
6.8 ps before the top's core. The failing path counts from a reference 34 ps
before that mean (its early-derated latency) and is captured 37 ps after
the top core's mean (late-derated); counted from the top core's mean, it
would have passed at +6.4 ps.

The post-route ECO had matched the partitions to the top at both corners,
within 10 ps, and ``make check-clock`` read them at -1.8 to +9.5 ps (SS) and
-7.5 to +2.2 ps (FF). Both took a partition's own register mean from its own
clock report, which drives the clock port from the SDC's driving cell
(BUFx4_ASAP7_75t_R). The top drives each partition's pin from a delay buffer
beside it instead, with a slew of 7 to 21 ps at the banks and 24 to 53 ps at
the crossbar. With that driving cell the partition's registers read later
than in the top: the crossbar by 11.4 ps at SS and 3.9 ps at FF, a bank by
3.5 to 5.4 ps and 1.6 to 2.4 ps.

Slew tables
-----------

``scripts/clock_report.tcl`` now also writes, for each partition and
corner, the register mean for each of six slews at the clock port (0, 10,
20, 40, 80 and 160 ps; no driving cell), and the top's clock report gives
each partition pin's slew beside its arrival. ``make check-clock`` and the
post-route ECO read a partition's mean from its table at its pin's slew. On
release 1.3's layouts the table at the slew that flat timing gives each pin
reads the partitions' own part of the latency within 0.6 ps of flat
timing's:

==========  ======  ===========  ============  ========  =============
Partition   Corner  Slew at pin  Report alone  Table     Flat timing
==========  ======  ===========  ============  ========  =============
bank 0      SS      21.4         259.4         255.9     255.9
bank 1      SS      13.8         259.4         253.8     254.0
crossbar    SS      55.0         339.9         329.1     328.5
bank 0      FF      10.8         154.8         152.7     153.1
bank 1      FF      7.2          154.8         152.0     152.4
crossbar    FF      25.6         182.3         177.9     178.4
==========  ======  ===========  ============  ========  =============

(ps; the report alone and the table use each partition's own extracted
layout, flat timing the mean of its registers less its pin's arrival.) The
pin's arrival itself still differs: the top with the partitions' views puts
the crossbar's pin 3.1 ps (SS) and 3.3 ps (FF) later than flat timing, whose
pin carries the crossbar's own wires, and the banks' within 0.5 ps.

``make check-clock`` on release 1.3's layouts, in context, read the
partitions at -5.4 to +3.8 ps (SS) and -12.2 to +0.2 ps (FF).

Clock match on the post-route ECO
---------------------------------

The ECO resizes the delay buffers on each partition's own feed (2 at the
crossbar, 5 to 12 at the banks), the one change that the routed tree allows
without new wires. Sizes alone move a partition at SS and FF together, in
a ratio of about 1.8; a lower threshold slows less from FF to SS, so sizes
and thresholds together move SS against FF.

=====================================  ==================================  ==============================
Clock match (mismatch of the ECO's     Partitions against the top,         Flat timing, A0:
own measure, SS / FF)                  SS / FF (ps)                        setup SS, hold FF func, shift
=====================================  ==================================  ==============================
release 1.3: sizes of regular          alone: -1.7..+9.6 / -7.4..+2.3;     +8.9, +4.2, -0.4
threshold, one change a round, means   in context -5.4..+3.8 /
from the reports alone, 10 ps, port    -12.2..+0.2
margin 17 ps
trial 1: means from the slew tables,   bank 0 -2.4/+1.3, bank 1 +0.5/-1.6, +2.4, +5.4, +1.6
sizes of three thresholds, one change  bank 2 +5.2/-5.8, bank 3 +3.9/-6.3,
a round by the worse corner, port      crossbar +1.6/-8.8
margin 17 ps
trial 2: changes or pairs by the       bank 0 -1.0/+1.6, bank 1 +0.2/-0.4, not laid out
worse corner                           bank 2 +4.4/-4.4, bank 3 +2.2/-5.7,
                                       crossbar +8.4/-7.8
trial 3 (built): changes or pairs by   bank 0 -0.8/+1.6, bank 1 +0.1/-0.4, +6.5, +5.4, +2.6
the sum of squares, tolerance 2 ps,    bank 2 +1.9/-4.7, bank 3 +1.9/-5.8,
port margin 14 ps                      crossbar +1.6/-8.8
=====================================  ==================================  ==============================

Trial 1 passed flat timing but took 6.5 ps from the setup of
``commit_valid[0]`` into ``u_commit.event_allocate[0]``, the same cells on
the same wires: the partitions now lay later at SS, and the flat mean with
them. The cells that hold that path's hold were put there by the ECO's port
margin of 17 ps, which was 11 ps of register margin and about 6 ps for the
flat mean's lead at FF. With the partitions in context that lead is about 4
ps (below), so trial 3 holds ports to 14 ps. Trial 2 ran the ECO's clock
match alone on a scratch copy: judged by the worse corner, a pair of changes
that brings one corner in is refused while it moves the other out a little,
and bank 2 stopped where SS and FF stood equal and opposite. Trial 3 judges
by the sum of squared mismatches.

The crossbar stays 8.8 ps early at FF: with two buffers on its feed, no
sizes or thresholds move its FF later without moving SS out as far. The
banks' feeds reach within 6 ps. Flat timing of trial 3's top in the
functional mode at FF, as in the table above:

===========  =========  ===========
Registers    Mean, FF   Against top
===========  =========  ===========
top core     474.0
bank 0       475.4      +1.3
bank 1       473.4      -0.6
bank 2       469.1      -5.0
bank 3       468.0      -6.0
crossbar     462.9      -11.2
all          469.8      -4.2
===========  =========  ===========

Results of trial 3
------------------

* ``make check-clock``: partitions -0.9 to +1.7 ps at SS and -8.9 to +1.6 ps
  at FF (crossbar), all within 20 ps.
* ``make flat-timing``: setup +6.5 ps at SS, hold +5.4 ps (functional) and
  +2.6 ps (shift) at FF. ``make flat-timing-b0``: setup +0.2 ps (inside the
  bank, as in release 1.3), hold +5.4 ps and +2.4 ps.
* ``signoff run --only slack,electrical`` on the top of each revision: both
  pass, setup +9.7 ps and hold +7.6 ps (release 1.3: +8.6 and +9.4 ps). The
  lower port margin gave up 1.8 ps of the top's own hold for the setup of
  its commit inputs.

Open
----

* The crossbar lies 9 to 11 ps before the top at FF. A feed with more
  buffers, or a top tree that slows as the crossbar's does, would close it;
  neither was tried.
* The view of the crossbar loads its clock pin less than its own wires do,
  so the top puts that pin about 3 ps late against flat timing.
* The sign-off of the top alone still counts its ports from its own
  registers only, and the post-route ECO still sets the port margin by hand
  from the lead measured here.

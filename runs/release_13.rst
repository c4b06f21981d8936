Release 1.3 run
===============

Release 1.3 carries one RTL change, the bank's candidate search of the record
*Commit rate with the free slots in one sub-bank*. The bank therefore has a
new layout, revision B0's arbiter ECO was made again on it, both tops were
built on the new bank's views, and every level of both revisions was signed
off again in one ``make signoff``.

Layouts before the release run
------------------------------

The bank
~~~~~~~~

The new RTL placed and routed with no router violation at the first attempt,
but missed sign-off setup by 1.8 ps on ``commit_data`` inputs, which the ECO
stage's hold padding had slowed. The ECO stage now takes that padding off
paths within 10 ps of setup and repairs hold again 10 ps clear of it (record
*Commit rate with the free slots in one sub-bank*, section Layout). The new
bank's registers sit lower in its tree than release 1.2's: their mean is
259.4 ps at SS and 154.8 ps at FF, against 293.9 and 176.5 ps. The crossbar
is the same layout as in release 1.2 (``cmp`` of the DEFs, apart from their
header lines).

Revision B0's ECO
~~~~~~~~~~~~~~~~~

The patch script found its patch on the new bank at the first attempt (8
registers and 253 gates, 47 of them shared buffers), and the equivalence check
proved it. The bank's sign-off slack check passed at +7.4 ps, but the flow's
own extraction read -3.3 ps on a path from ``u_subbank3`` read pointer to the
address of ``u_subbank0``'s SRAM, and flat timing of B0, which reads the
flow's extraction, failed there by 3.3 ps. Two new loads on that path cost
13.7 ps: the patch's shared buffer on the read pointer (3.0 ps) and a copied
gate on one AO331 output (6 ps, more with the slews behind it).

====================================================  ======  ==============  =================
ECO layout                                            Cells   Setup (flow)    Sign-off setup
====================================================  ======  ==============  =================
as in release 1.2                                     261     -3.3 ps         +7.4 ps
setup repair of the new cells with 15 ps of margin    261     -4.8 ps         not run
buffer for new readers of A0 nets under 20 ps         400     not run         not run
buffer for new readers of A0 nets under 12 ps         262     -5.0 ps         +10.8 ps
(built)
====================================================  ======  ==============  =================

The ECO's setup repair may not touch A0 cells, so its margin added nothing.
At 20 ps the rule buffered 139 nets and broke the limit of 300 cells. At 12
ps it buffers the one net that needs it (commit ``1db23e3``), and the path to
the SRAM reads +0.2 ps in the flow; the worst flow figure is then the channel
outputs' -5.0 ps, as in A0, which pass at sign-off.

The top's post-route ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The top built on the new bank's views with unchanged scripts passed its
sign-off slack and electrical checks (setup +8.5 ps, hold +7.2 ps), but flat
timing failed: hold at FF was +1.1 ps in the functional mode and -3.0 ps in
the shift mode, on 45 paths from input ports into the commit and gather
buffers. Flat timing counts the ports from the mean of every register, and
the new bank's registers now lie before the top's at FF (the partitions'
means against the top's: +2.2, -2.7, -7.5 and -4.0 ps for the banks and -7.5
ps for the crossbar, against +7.7 to +0.1 and -5.3 ps in release 1.2). On
the same paths the top alone read hold 2.1 to 14.5 ps higher than flat
timing in the shift mode, 9.9 ps at the median. The mean of the top's own
registers, which the top alone counts from, lay 17.5 ps above flat timing's
at FF, and its capture clocks 10.8 ps above.

Of the 45 paths, 42 had 78 ps of setup slack or more at their register. So
the post-route ECO now holds register inputs whose worst hold path starts at
an input port to 17 ps of hold rather than 11, with a whole delay cell where
the setup allows it. An end without that setup takes its delay cell before
the last input of the hold path that has it, and a port's buffer grows only
where the port keeps 20 ps of setup (commits ``c4ac9ad`` and ``82dbf1b``):

======================================================  =========  =========  ==========  ================
Post-route ECO                                          Top setup  Top hold   Flat hold   Flat hold
                                                        (ps)       (ps)       func (ps)   shift (ps)
======================================================  =========  =========  ==========  ================
as in release 1.2                                       +8.5       +7.2       +1.1        -3.0 (45 ends)
port margin 17 ps, ports' buffers as well               +2.4       +9.4       +3.0        -0.7 (1)
port margin at the registers only, small buffers too    not run    not run    +3.9        -0.3 (1)
whole delay cells only                                  +7.3       +9.4       +2.2        +0.0
delay cells earlier on the path                         not run    not run    +2.9        -0.9 (2)
ports' buffers where they keep 20 ps of setup (built)   +8.6       +9.4       +4.2        -0.4 (2)
======================================================  =========  =========  ==========  ================

Top setup and hold are sign-off's slack check on the top alone. The
small buffers of the third row cost 27 ps of setup at SS before
``u_commit.tail_order[1]``. The fourth row passed A0's flat timing by a
rounding in the shift mode, and B0's read -0.9 ps there; the fifth read
-0.8 ps for B0. The two ends left in the
built top are ``u_commit.g_lane[0].u_alloc_buffer.entry_valid`` behind
``commit_update[0]``, whose hold path and setup path share every cell from
the port on, with 10 ps of setup slack in the top alone. They are the open
item of flat timing below.

Release run
-----------

One ``make -j 3 THREADS=4 signoff`` in a fresh clone of commit ``82dbf1b``,
with ``build`` linked to an empty folder, built every level of both
revisions, ran each level's whole sign-off and then the project's own checks
on both revisions. Its environment set ``TOP_LANES="hos_top;hos_top_b0"`` and
``SIGNOFF_TOP_CORES=7``, as in release 1.2. Nothing was run by hand in that
folder. It started at 05:38 and ended at 07:38 (119 minutes on 15 cores); a
CI run of the same commit shared the machine from 05:40 to 05:49. The
partitions' runs ended at 06:25 (bank), 06:44 (B0's bank) and 06:47
(crossbar), the tops' at 07:34 and 07:35.

The bank, the crossbar, the top and B0's bank are the same layouts as those
built in the working folder before the release commit (the DEFs agree but
for their header lines), so the layout figures above hold for the release.

=============  ===============  ==========================================
Level          Verdict          Checks
=============  ===============  ==========================================
hos_bank       SIGNOFF PASS     27 pass; 7 not applicable
hos_xbar       SIGNOFF PASS     26 pass; 8 not applicable
hos_bank_b0    SIGNOFF PASS     29 pass (frozen and goals too); 5 not applicable
hos_top        SIGNOFF OPEN     28 pass; goals open (die area, pending); 5 not applicable
hos_top_b0     SIGNOFF OPEN     28 pass; goals open (die area, pending); 5 not applicable
=============  ===============  ==========================================

Figures (``runs/signoff.csv``) and short excerpts of each run's timing and
drop checks (``runs/excerpts/``), both written by
``scripts/signoff_excerpts.py`` from the runs' reports and logs:

=============  ==========  =========  ========  ===========  ==========
Level          Setup (ps)  Hold (ps)  IR drop   Power (mW)   Cell area
=============  ==========  =========  ========  ===========  ==========
hos_bank       +12.4       +9.9       0.336%    48.055       7,939.9
hos_xbar       +13.1       +5.3       0.772%    34.291       8,666.8
hos_bank_b0    +10.8       +9.8       0.336%    48.121       7,967.3
hos_top        +8.6        +9.4       1.144%    261.81       5,066.4
hos_top_b0     +8.6        +9.4       1.144%    262.07       5,066.4
=============  ==========  =========  ========  ===========  ==========

The top's worst setup path runs from ``commit_valid[0]`` to
``u_commit.event_allocate[0]``. The crossbar's layout is release 1.2's, and
its power and drop fell again (40.97 to 34.29 mW, 0.941% to 0.772%), as the
workload run that the power check reads gained the release of one sub-bank;
this was not looked into further.

The own checks of the same invocation (``scripts/signoff_all.sh``):

========================  ==========================================================
Check                     Result
========================  ==========================================================
scan-sim-all              pass: 6, 7 and 34 chains shift intact (B0: the bank's six
                          with the eight new registers, and the top's 34)
xsim                      pass: 0 unknown control outputs in 44 cycles (A0 and B0)
latency-pins              pass: 9 cycles on the layout netlists (A0 and B0)
flat-timing               **fail**: setup +8.9 ps at SS; hold +4.2 ps (functional)
                          and -0.4 ps (shift, 2 endpoints) at FF
flat-timing-b0            **fail**: setup +0.2 ps; hold +5.4 ps and -0.2 ps (shift,
                          2 endpoints)
check-floorplan           pass (A0 and B0)
check-targets             pass: bank 52.7% (B0 52.8%), crossbar 52.0%; SLVT 0.05%,
                          0.00%, 0.94% (B0 bank 0.13%); hold cells 887 and 2,475;
                          skew 31.5, 45.2 and 29.6 ps at SS; partitions -1.8 to
                          +9.5 ps (SS) and -7.5 to +2.2 ps (FF) against the top's
                          mean; drop 1.916% for the top and crossbar together
========================  ==========================================================

``make signoff`` exited with status 2, because the two tops are OPEN, not
PASS, and flat timing fails on both revisions.

Hand-off views
--------------

The hand-off views of both revisions were written in a second folder, as in
release 1.2: a checkout of ``82dbf1b`` whose files were dated back, beside a
copy of the release run's build folder without its sign-off runs, so that
make found every layout up to date and rebuilt none. ``make handoff``,
``make check-handoff`` and ``make check-handoff-timing`` pass for A0 and for
B0. At the top, the worst output slack at SS is 22.6 ps less for setup and
30.4 ps less for hold under the hand-off SDC than under the project's
constraints. The pictures of the top in the documents were drawn in the same
folder (``make picture``).

Not checked or open
-------------------

* Flat timing fails in the shift mode on both revisions, by 0.4 ps (A0) and
  0.2 ps (B0), on two register inputs of ``u_commit.g_lane[0].u_alloc_buffer``
  behind ``commit_update[0]``. Their hold and setup paths share every cell
  from the port on, and the top alone reads 10 ps of setup on them, which
  leaves no room for a delay cell. The top alone passes hold there in both
  modes at sign-off.
* B0's flat setup inside the bank is +0.2 ps, on the read-pointer path to an
  SRAM address that the ECO's loads slowed; the bank's own sign-off reads
  +10.8 ps there.

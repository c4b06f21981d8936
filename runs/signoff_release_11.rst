Release 1.1 run
===============

One invocation of ``make -j 3 THREADS=4 signoff`` in a fresh clone of
commit ``d201ca2``, with ``build`` linked to an empty folder, built every
level of both revisions, ran each level's whole sign-off and then the
project's own checks on both revisions. Nothing was run by hand in that
folder before or during the run. It started at 06:07 and ended at 11:01
(294 minutes in all, on 15 cores). Two CI runs of the same scripts shared
the machine from 06:22 to 06:41, and the hand-off views were written in a
second folder from 08:05 to 08:35 (see below).

Build
-----

Commit ``d201ca2`` has release 1.0's flow for every level (specification,
section Attempts at the area goal; record *Release 1.1: three attempts at
the die area*). The run rebuilt the same layouts: the bank's final DEF is
the same file as the one built in this session's working folder before the
release commit (``cmp``), and every figure that the sign-off runs write for
the bank, the crossbar, B0's bank and both tops equals release 1.0's in
``runs/signoff.csv`` to its six digits.

Sign-off
--------

``scripts/signoff_all.sh`` ran the partitions' whole runs side by side
(the bank and B0's bank in one lane, the crossbar in another, seven cores
each), then the two tops one after the other at fourteen cores:

=============  ===============  ========  ==========================================
Level          Verdict          Minutes   Checks
=============  ===============  ========  ==========================================
hos_bank       SIGNOFF PASS     36        27 pass; 7 not applicable
hos_xbar       SIGNOFF PASS     70        26 pass; 8 not applicable
hos_bank_b0    SIGNOFF PASS     33        29 pass (frozen and goals too); 5 not applicable
hos_top        SIGNOFF OPEN     94        28 pass; goals open (die area, pending); 5 not applicable
hos_top_b0     SIGNOFF OPEN     about 80  28 pass; goals open (die area, pending); 5 not applicable
=============  ===============  ========  ==========================================

The minutes are longer than release 1.0's (22, 49, 22, 48 and 46). The
partitions shared the machine with the CI runs at the start; in A0's top
run the single-threaded timing audits at SS took about an hour each, and
its last checks ended 94 minutes in. Why the top took twice as long as in
release 1.0 was not looked into.

Figures (``runs/signoff.csv``, from the runs' reports) and short excerpts of
each run's timing and drop checks (``runs/excerpts/``, written by
``scripts/signoff_excerpts.py``) are those of release 1.0 but for the commit
named in each excerpt:

=============  ==========  =========  ========  ===========  ==========
Level          Setup (ps)  Hold (ps)  IR drop   Power (mW)   Cell area
=============  ==========  =========  ========  ===========  ==========
hos_bank       +3.0        +9.5       0.354%    50.172       7,845.6
hos_xbar       +13.1       +5.3       1.043%    45.015       8,666.8
hos_bank_b0    +3.0        +9.3       0.354%    50.196       7,854.6
hos_top        +1.3        +7.1       1.118%    286.223      5,038.0
hos_top_b0     +1.3        +7.1       1.118%    286.319      5,038.0
=============  ==========  =========  ========  ===========  ==========

The tops' one open check is the die-area goal. The reason that it prints is
the pending list's at the release commit; the commit that records this run
gives the three attempts there::

  OPEN  goals        3 of 4 items passed, 0 s
        fail die_area_um2: 1.5659e+05 (at most 1.4512e+05) [open: die area
        156,593 um2 against the goal of 145,116 um2 from the outline at RTL
        freeze; the crossbar's horizontal cut needs an 85 um core
        (specification, section Die outline)]

Own checks
----------

After the sign-off runs ``scripts/signoff_all.sh`` ran the project's own
checks on both revisions in the same invocation; each passes:

=======================  =====================================================
Check                    Result
=======================  =====================================================
scan-sim-all, xsim,      PASS on A0, as in release 1.0 (6, 7 and 34 chains; 0
latency-pins,            unknown in 44 cycles; 9 cycles against 10; setup
flat-timing              +7.0 ps, hold +5.4 and +2.6 ps at FF)
check-floorplan,         PASS on A0 (utilization 52.0% and 52.0%, hold cells
check-targets            627 and 2,475, clocks, channels, drop 2.161%)
scan-sim-all-b0          PASS: B0's bank chains and the top's 34 chains
xsim-b0                  PASS: 0 unknown on the B0 RTL
latency-pins-b0          PASS: 9 cycles against 10 on the B0 netlists
flat-timing-b0           PASS: setup +7.6 ps at SS, hold +5.4 ps (functional)
                         and +2.0 ps (shift) at FF
check-floorplan-b0       PASS (B0's bank at 52.1%)
check-targets-b0         PASS: utilization 52.1%, hold cells 627, drop 1.118% +
                         1.043% = 2.161%, channels 11.610 to 11.832 um
=======================  =====================================================

Hand-off views and pictures
---------------------------

The hand-off views of both revisions were written on this run's layouts, in
a second folder that holds a copy of the run's build folder (without its
sign-off runs) and a checkout of ``d201ca2``: ``make handoff`` and ``make
handoff REVISION=B0``, then ``make check-handoff`` and ``make
check-handoff-timing`` for each, all pass. At the top the hand-off views
read the worst output slack at SS 38.7 ps lower for setup than the project's
constraints, as the *Integration notes* say. ``make picture`` there drew the
placed and the routed top with no pixel different from the committed
pictures (ImageMagick's ``compare``), so they are kept.

Before and after
----------------

Against the record *Release run* (release 1.0, scripts of commit
``28f2f9d``), every sign-off figure in ``runs/signoff.csv`` is the same to
its six digits, and so are the own checks' figures on A0. What is new is
that ``make signoff`` now runs every own check on B0 as well:

=======================================  ===================  ===================
Figure                                   Release 1.0          Release 1.1
=======================================  ===================  ===================
Die                                      156,593 um2          156,593 um2
Bank, crossbar setup at sign-off (ps)    +3.0, +13.1          +3.0, +13.1
Top setup, hold at sign-off (ps)         +1.3, +7.1           +1.3, +7.1
Hold cells (bank, crossbar)              627, 2,475           627, 2,475
B0 own checks                            not run              all six pass
=======================================  ===================  ===================

``make signoff`` exits with status 2, because only SIGNOFF PASS counts as
signed off and both tops are OPEN on the die area alone.

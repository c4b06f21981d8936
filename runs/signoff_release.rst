Release run
===========

One invocation of ``make -j 3 THREADS=4 signoff`` in a fresh clone of
commit ``28f2f9d``, with ``build`` linked to an empty folder, built every
level of both revisions, ran each level's whole sign-off and then the
project's own checks. Nothing was run by hand in that folder before or
during the run. It started at 21:17 and ended at 23:54 (157 minutes in all, on 15 cores).

Build
-----

Synthesis, both partitions, A0's top, B0's bank ECO and B0's top took 15
minutes. The bank is the one of the record *Bank hold cells: the SRAM clock
pins tapped at their measured lead* and the top the one of the record *Top
post-route ECO: clock match on extracted wires, a thin shift-mode hold, a
slew*. A trial build of the same commit at the same thread count in a second
folder gave the same DEF files for the bank, the crossbar and the top
(``cmp``). The hand-off views were written in that second folder, on those
same layouts (``make handoff`` and ``make handoff REVISION=B0``, then
``make check-handoff`` and ``make check-handoff-timing`` for each: all
pass), and so were the pictures (``make picture``).

Sign-off
--------

``scripts/signoff_all.sh`` ran the partitions' whole runs side by side
(the bank and B0's bank in one lane, the crossbar in another, seven cores
each), then the two tops one after the other at fourteen cores:

=============  ===============  ========  ==========================================
Level          Verdict          Minutes   Checks
=============  ===============  ========  ==========================================
hos_bank       SIGNOFF PASS     22      27 pass; 7 not applicable
hos_xbar       SIGNOFF PASS     49      26 pass; 8 not applicable
hos_bank_b0    SIGNOFF PASS     22      29 pass (frozen and goals too); 5 not applicable
hos_top        SIGNOFF OPEN     48        28 pass; goals open (die area, pending); 5 not applicable
hos_top_b0     SIGNOFF OPEN     46        28 pass; goals open (die area, pending); 5 not applicable
=============  ===============  ========  ==========================================

Figures (``runs/signoff.csv``, written by the runs). Short excerpts of each
run's timing and drop checks are in ``runs/excerpts/``, written by
``scripts/signoff_excerpts.py`` from the runs' reports:

=============  ==========  =========  ========  ===========  ==========
Level          Setup (ps)  Hold (ps)  IR drop   Power (mW)   Cell area
=============  ==========  =========  ========  ===========  ==========
hos_bank       +3.0        +9.5       0.354%    50.172       7,845.6
hos_xbar       +13.1       +5.3       1.043%    45.015       8,666.8
hos_bank_b0    +3.0        +9.3       0.354%    50.196       7,854.6
hos_top        +1.3        +7.1       1.118%    286.223      5,038.0
hos_top_b0     +1.3        +7.1       1.118%    286.319      5,038.0
=============  ==========  =========  ========  ===========  ==========

A0's top at each mode and corner (ps):

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +1.3     +9.9
func   TT      +127.0   +12.8
func   FF      +196.7   +7.1
shift  SS      +767.7   +8.9
shift  TT      +807.8   +12.0
shift  FF      +823.9   +7.1
=====  ======  =======  ======

The worst setup at SS is the end of the record *Top post-route ECO: clock
match on extracted wires, a thin shift-mode hold, a slew*,
``commit_update[0]`` to ``u_commit.tail_order[0]``, behind the small buffer
it took for hold. The top's open check::

  OPEN  goals        3 of 4 items passed, 0 s
        fail die_area_um2: 1.5659e+05 (at most 1.4512e+05)

Its DRC ran on 325 of the die's 1,624 windows with no marker judged;
152,748 markers lie in 13 rules that stock blocks break too. Its drop is
1.115% on VDD and 1.118% on VSS, over the M7 straps.

Own checks
----------

After the sign-off runs ``scripts/signoff_all.sh`` ran the project's own
checks in the same invocation; each passes:

====================  ========================================================
Check                 Result
====================  ========================================================
scan-sim-all          6, 7 and 34 chains shift intact, 0 wrong of 82,512,
                      104,968 and 478,352 stage values
xsim                  44 core cycles from the 16th reset cycle, 0 with an
                      unknown control output
latency-pins          8 requests, worst 9 cycles against 10
flat-timing           setup +7.0 ps at SS (functional), +770.8 ps (shift);
                      hold +5.4 ps at FF (functional), +2.6 ps (shift)
check-floorplan       20 items pass
check-targets         utilization 52.0% and 52.0%; SLVT 0.05%, 0.00% and
                      0.42%; channels 11.610 to 11.832 um; clocks 16 of 16
                      (partitions -3.6 to +9.5 ps at SS, -6.2 to +9.0 ps at
                      FF); drop 1.118% + 1.043% = 2.161% against 3%; hold
                      cells 627 in the bank and 2,475 in the crossbar
====================  ========================================================

The summary reads FAIL for hos_top and hos_top_b0, because only SIGNOFF
PASS counts as signed off, and ``make signoff`` exits with status 2 for
that reason alone.

Before and after
----------------

Against the record *Sign-off from an empty build folder* (scripts of
commit ``6b56986``):

=======================================  ===================  ===================
Figure                                   Before               After
=======================================  ===================  ===================
Bank hold cells (in the layout)          1,881                627
Crossbar hold cells (in the layout)      2,475                2,475
Bank setup, hold at sign-off (ps)        +1.2, +9.0           +3.0, +9.5
Bank drop                                0.339%               0.354%
Top setup, hold at sign-off (ps)         +3.6, +6.5           +1.3, +7.1
Top drop, power                          1.246%, 286.77 mW    1.118%, 286.22 mW
Top drop with the crossbar's             2.289%               2.161%
Partitions against the top's mean, SS    -19.4 to +8.7 ps     -3.6 to +9.5 ps
Partitions against the top's mean, FF    -3.2 to +4.4 ps      -6.2 to +9.0 ps
Flat timing setup at SS                  +17.1 ps             +7.0 ps
Flat timing hold at FF (func, shift)     +3.4, +0.3 ps        +5.4, +2.6 ps
Utilization (bank, crossbar)             52.5%, 52.0%         52.0%, 52.0%
SLVT share of the top                    0.63%                0.42%
=======================================  ===================  ===================

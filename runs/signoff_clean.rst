Sign-off from an empty build folder
===================================

Every level of both revisions was built from a fresh clone into an empty
build folder and then signed off, on a machine whose earlier build folders
were gone. This record gives what was run, in what order, and what each
step gave.

Build
-----

``make -j 3 THREADS=4 signoff`` in a clone of commit ``6b56986`` built
synthesis, both partitions, A0's top, B0's bank ECO and B0's top in 19
minutes. The layouts are the same as the ones the records before it
measured: the partitions' DEF, SPEF and views are the same files as those of
a clone of commit ``22ecb66`` (the third pass's scripts) built the same way,
and that clone's top gave the third pass's clock figures to the 0.1 ps. The
top differs from the third pass's by the clock and post-route ECO changes of the
record *Top clocks at both corners: low-threshold root delay and a second
trim pass*; its DEF is the same file as the one built with three threads
for that record. ``make handoff`` and ``make handoff REVISION=B0``, then
``make check-handoff`` and ``make check-handoff-timing`` for each revision,
ran on this build and pass.

Sign-off
--------

The first sign-off phase ran the tops beside the partitions. A0's top then
failed its levels check, "no run of its own has judged this GDS", for both
partitions: the check reads the partitions' own runs at the run's start (it
reports 0 s), and neither had finished then (27 passed, goals open, 46
minutes). Its partial B0 run
was stopped for the same reason. ``scripts/signoff_all.sh`` now runs the
partitions first and the tops after them, one after the other (commit
``2c36385``; tried on a stand-in command that passes, fails or stops, for
order and verdicts). On the same build, each level then had one whole run
in one piece, every partition before its top:

=============  ===============  ========  ====  ==========================================
Level          Verdict          Minutes   -j    Checks
=============  ===============  ========  ====  ==========================================
hos_bank       SIGNOFF PASS     19        7     27 pass; 7 not applicable
hos_xbar       SIGNOFF PASS     39        7     26 pass; 8 not applicable
hos_bank_b0    SIGNOFF PASS     19        7     29 pass (frozen and goals too); 5 not applicable
hos_top        SIGNOFF OPEN     45        8     28 pass; goals open (die area, pending); 5 not applicable
hos_top_b0     SIGNOFF OPEN     41        14    28 pass; goals open (die area, pending); 5 not applicable
=============  ===============  ========  ====  ==========================================

The runs of hos_bank and hos_xbar are those of the first phase, ended by
16:14; hos_bank_b0 ran from 16:14 to 16:33, hos_top from 16:29 to 17:14 and
hos_top_b0 from 17:14 to 17:55, alone and at ``-j 14``. Figures
(``runs/signoff.csv``; the partitions' are the same as the third pass's to
the last digit). Short excerpts of each run's timing and drop checks are in
``runs/excerpts/``, written by ``scripts/signoff_excerpts.py`` from the
runs' reports:

=============  ==========  =========  ========  ===========  ==========
Level          Setup (ps)  Hold (ps)  IR drop   Power (mW)   Cell area
=============  ==========  =========  ========  ===========  ==========
hos_bank       +1.2        +9.0       0.339%    50.196       7,923.9
hos_xbar       +13.1       +5.3       1.043%    45.015       8,666.8
hos_bank_b0    +2.0        +9.0       0.339%    50.219       7,932.9
hos_top        +3.6        +6.5       1.246%    286.771      5,139.3
hos_top_b0     +3.6        +6.5       1.246%    286.865      5,139.3
=============  ==========  =========  ========  ===========  ==========

The top's setup and hold at each mode and corner (ps):

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +3.6     +16.0
func   TT      +135.6   +13.2
func   FF      +204.9   +6.9
shift  SS      +714.6   +14.1
shift  TT      +773.5   +12.3
shift  FF      +805.3   +6.5
=====  ======  =======  ======

The top's open check::

  OPEN  goals        3 of 4 items passed
        fail die_area_um2: 1.5659e+05 (at most 1.4512e+05)

Its DRC ran 258 rules on 325 of the die's 1,624 windows with no marker
judged; 156,400 markers lie in 12 rules that stock blocks break too. Its
drop is 1.246% on VDD and 1.219% on VSS, over the 105 pin shapes of each on
M7.

Own checks
----------

Then ``scripts/signoff_all.sh`` ran the project's own checks on this build
(with ``PARTITION_LANES=""`` and ``TOP_LANES="hos_top_b0"``, the same
invocation that ran B0's top); each passes:

====================  ========================================================
Check                 Result
====================  ========================================================
scan-sim-all          6, 7 and 34 chains shift intact, 0 wrong of 82,512,
                      104,968 and 478,352 stage values
xsim                  44 core cycles from the 16th reset cycle, 0 with an
                      unknown control output
latency-pins          8 requests, worst 9 cycles against 10
flat-timing           setup +17.1 ps at SS (functional), +715.0 ps (shift);
                      hold +3.4 ps at FF (functional), +0.3 ps (shift)
check-floorplan       every item passes (placed utilization 49.2% and 44.6%)
check-targets         utilization 52.5% and 52.0% after routing; SLVT 0.06%,
                      0.00% and 0.63%; channels 11.610 to 11.832 um; clocks
                      (16 items, as in the record *Top clocks at both
                      corners*); drop 1.246% + 1.043% = 2.289% against 3%
====================  ========================================================

Flat timing's hold at FF fell from +5.4 ps on the third pass's top to
+3.4 ps in the functional mode and +0.3 ps in the shift mode: the top's
registers now sit differently against the partitions' at FF, and the
shift mode's margin is thin. The script's summary reads FAIL for
hos_top_b0 because only SIGNOFF PASS counts as signed off, and its exit
status is 1.

Hold cells
----------

The flow's repair counts in the logs of this build: the bank took 1,184
cells at the clock tree, 345 at global route and 59 on the extracted wires,
1,588 in all against about 1,500; the crossbar 241, 970 and 885, 2,096 in
all against 2,500. The README had given about 1,770 and 1,850, from earlier
layouts. A trial on the bank alone (not kept) set the least delay outside
from the clock mismatch now measured at FF, up to 7.6 ps between two
partitions, in place of the 20 ps target: 16 ps from a top register and
35 ps from a partition. The bank then took 964, 433 and 45 cells, 1,442 in
all, with hold +10.7 ps at FF on its own extracted wires. Whether the
top's registers, up to 12 ps ahead of their mean at FF, still meet those
least delays was not checked (flat timing was not run on it), so the budget
stays at 20 ps.

Release 1.4 run
===============

Release 1.3's run (record *Release 1.3 run*) failed one of the project's own
checks, flat timing, in the shift mode: hold at FF missed by 0.4 ps on A0
and 0.2 ps on B0. Release 1.4 changes how the top matches the partitions'
clocks to its own, and nothing else: the RTL, the partitions' scripts and
constraints, revision B0's ECO and the top up to its post-route ECO are
release 1.3's. The cause and the trials are in the record *Flat timing: the
partitions' clocks matched as the top drives them*; in short:

* ``make check-clock`` and the top's post-route ECO take a partition's
  register mean from a table of its mean for each slew at its clock port, at
  the slew that the top gives the pin (commit ``7cc0fc2``). Each partition's
  own report, with the SDC's driving cell on that port, had read the
  crossbar 11.4 ps and a bank up to 5.4 ps later at SS than the flat design.
* The post-route ECO sets the sizes and thresholds of the delay buffers on
  each partition's feed to bring it within 2 ps of the top's mean at SS and
  FF, as far as they reach, and holds paths from input ports to 14 ps of
  hold instead of 17 (commit ``b628f47``).

Release run
-----------

One ``make -j 3 THREADS=4 signoff`` in a fresh clone of commit ``b628f47``,
with ``build`` linked to an empty folder, built every level of both
revisions, ran each level's whole sign-off and then the project's own checks
on both revisions. Its environment set ``TOP_LANES="hos_top;hos_top_b0"`` and
``SIGNOFF_TOP_CORES=7``, as in releases 1.2 and 1.3. Nothing was run by hand
in that folder. It started at 09:24 and ended at 11:18 (114 minutes on 15
cores); a CI run of the same commit shared the machine from 09:33 to 09:42.
The partitions' runs ended at 10:04 (bank), 10:21 (B0's bank) and 10:23
(crossbar), the tops' at 11:14.

The bank, the crossbar and B0's bank are the same layouts as release 1.3's,
and the top's DEF is the same file as that of trial 3 in the record *Flat
timing: the partitions' clocks matched as the top drives them*.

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
hos_top        +9.7        +7.6       1.144%    261.77       5,048.1
hos_top_b0     +9.7        +7.6       1.144%    262.03       5,048.1
=============  ==========  =========  ========  ===========  ==========

The top's worst setup path still runs from ``commit_valid[0]`` to
``u_commit.event_allocate[0]`` (+8.6 ps in release 1.3). Its worst hold is
now at FF from ``sort_handle[171]`` into the gather buffer of lane 7, since
input ports are held to 14 ps of hold in the flow, not 17 (+9.4 ps in
release 1.3, on ``u_commit.dispatch_data[1]``'s scan input). The
partitions' figures are release 1.3's.

The own checks of the same invocation (``scripts/signoff_all.sh``):

========================  ==========================================================
Check                     Result
========================  ==========================================================
scan-sim-all              pass: 6, 7 and 34 chains shift intact (B0: the bank's six
                          with the eight new registers, and the top's 34)
xsim                      pass: 0 unknown control outputs in 44 cycles (A0 and B0)
latency-pins              pass: 9 cycles on the layout netlists (A0 and B0)
flat-timing               pass: setup +6.5 ps at SS; hold +5.4 ps (functional)
                          and +2.6 ps (shift) at FF
flat-timing-b0            pass: setup +0.2 ps (inside the bank); hold +5.4 ps and
                          +2.4 ps (shift)
check-floorplan           pass (A0 and B0)
check-targets             pass: bank 52.7% (B0 52.8%), crossbar 52.0%; SLVT 0.05%,
                          0.00%, 0.95% (B0 bank 0.13%); hold cells 887 and 2,475;
                          skew 31.5, 45.2 and 29.7 ps at SS; partitions -0.9 to
                          +1.7 ps (SS) and -8.9 to +1.6 ps (FF) against the top's
                          mean, in context; drop 1.916% for the top and crossbar
                          together
========================  ==========================================================

``make signoff`` exited with status 2, because the two tops are OPEN, not
PASS. Every own check passes on both revisions.

Flat timing's worst paths: setup at SS on ``commit_valid[0]`` into
``u_commit.event_allocate[0]`` (+6.5 ps; the top alone +9.7 ps), and hold
at FF in the shift mode on ``commit_update[0]`` into
``u_commit.g_lane[0].u_alloc_buffer.entry_valid[0]`` (+2.6 ps; -0.4 ps in
release 1.3). B0's flat setup inside the bank is release 1.3's +0.2 ps, on
the read-pointer path to an SRAM address that the ECO's loads slow.

Hand-off views
--------------

The hand-off views of release 1.4's layouts were started in a second folder
(a checkout of ``b628f47`` beside a copy of the release run's build folder),
but had not finished when this record was written: ``make handoff``, ``make
check-handoff`` and ``make check-handoff-timing`` were not completed on
these layouts, for either revision. The figures of the hand-off SDC in the
*Integration notes* are release 1.3's, whose top differs from this one only
in its post-route ECO. The pictures in the documents are release 1.3's too.

Not checked or open
-------------------

* The die area, unchanged (``signoff/pending``).
* Flat timing passes with thin margins: +2.6 ps of hold in the shift mode
  (B0 +2.4 ps) and +6.5 ps of setup on A0, +0.2 ps on B0 inside the bank.
* The crossbar lies 8.9 ps before the top's mean at FF (``make
  check-clock``), as far as the sizes and thresholds of the two buffers on
  its feed reach, and the flat design's mean about 4 ps before the top's
  own; the post-route ECO's port margin of 14 ps allows for that by hand.
* The crossbar holds 2,475 hold cells against 2,500.

Sign-off runs of the third pass
===============================

The partitions are the layouts of the second pass (scripts of commit
``baea873``). The top was built again from its power grid stage with the
scripts of commits ``405ab90`` and ``a78ac43`` (record *Top: the banks' feed
points, and a post-route ECO stage*). Revision B0 is the ECO of
the record *Revision B0: the arbiter ECO* on that bank, and the B0 top is
the A0 top's layout with the B0 bank's views and GDS (``make
eco-b0-top-gds``). Each level had one whole ``signoff run`` in one piece,
with ``--record`` writing its figures to ``runs/signoff.csv``. The B0 runs
used ``-j 4`` and ``-j 3`` so that they fitted in memory beside the A0 top.

=============  ===============  ========  ====================================
Level          Verdict          Minutes   Checks
=============  ===============  ========  ====================================
hos_xbar       SIGNOFF PASS     72        26 pass; 8 not applicable
hos_bank       SIGNOFF PASS     28        27 pass; 7 not applicable
hos_top        SIGNOFF OPEN     110       28 pass; goals open (pending); 5 not applicable
hos_bank_b0    SIGNOFF PASS     74        29 pass (frozen and goals too); 5 not applicable
hos_top_b0     SIGNOFF FAIL     102       28 pass; goals failed on die area, which had no
                                          pending row then; 5 not applicable
=============  ===============  ========  ====================================

The first whole run of *hos_top_b0* ended with the landing before its DRC
and the shift mode's half of its audit were done (22 checks had passed).
It was made again in one piece at ``-j 10``, alone on the machine, in 102
minutes. Every check passed but goals, which failed on the die area as at
A0's top, because revision B0 keeps A0's frozen outline; ``signoff/pending``
had no row for *hos_top_b0* then, so the verdict read FAIL, and the row was
added afterwards (``hos_top_b0:goals``). Its figures: setup +5.475 ps, hold
+4.45 ps, power 286.169 mW, die 156,593 um2 (``runs/signoff.csv``). Its DRC
check passed 3 of 3 after 4,582 seconds.

The top's one open check::

  OPEN  goals        3 of 4 items passed
        fail die_area_um2: 1.5659e+05 (at most 1.4512e+05)

Its figures (``runs/signoff.csv``)::

  setup_slack_ns=0.005475 hold_slack_ns=0.00445 ir_drop_pct 1.225
  power_mw=286.08 wire_length_um=9.5388e+05 excepted_endpoints=1038

Setup and hold at each mode and corner (ps):

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +5.5     +6.3
func   FF      +208.5   +5.8
shift  SS      +716.9   +4.5
shift  FF      +805.2   +4.9
=====  ======  =======  ======

The top's other checks: slack 36 of 36, electrical 13 of 13, routing 6 of 6,
DRC 3 of 3 (325 of 1,624 windows, 157,344 markers in 12 rules that stock
blocks break too), LVS 7 of 7 (metal and vias traced to the pins; no LVS
deck in the kit), drop 2 of 2 (1.225% on VDD), levels 2 of 2 (both
partitions' own runs pass), and the timing audit (sdc 24, constrained 19,
exceptions 3, clocks 13). The audit notes one exception in need of the
project's proof: the shift mode's hold exception to the ring node's data
pins, whose reason the shift constraints give and which ``make
scan-sim-hos_top`` exercises. The macro, routing and drop checks reported
101 to 110 minutes into the run, around the timing audit (103 minutes).

The crossbar's run took 72 minutes, its audit 48 of them, at the patience
its configuration sets. The B0 bank's run froze ports, pins, outline,
placement and the clock tree against A0's database with the eight new
registers as the only change, and its goals check counted 73 ECO cells.

The project's own checks on these layouts: ``make check-ir-split`` passes
(top 1.225% and crossbar 1.043%, 2.268% against 3%), ``make flat-timing``
passes (setup +17.1 ps at SS, hold +5.4 ps at FF in both modes), ``make
latency-pins`` 9 cycles, ``make scan-sim-hos_top`` passes (34 chains, 0
wrong of 478,352 stage values), ``make check-utilization``, ``check-slvt``
and ``check-channels`` pass, and ``make check-clock`` fails on the partition
clocks (README, What is open).

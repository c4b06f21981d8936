Release 1.2 run
===============

Release 1.2 carries one RTL change, the bank's offer refill of the record
*Commit rate with the freed slots in two sub-banks*. The bank therefore has a
new layout, revision B0's arbiter ECO was made again on it, both tops were
built on the new bank's views, and every level of both revisions was signed
off again in one ``make signoff``.

Layouts before the release run
------------------------------

The bank's stage scripts are unchanged, and its new RTL placed and routed with
no router violation at the first attempt: flow setup +13.3 ps at SS, hold
+10.0 ps at FF, 52.12% utilization. The crossbar is the same layout as in
release 1.1. Builds at four, seven and eight threads gave byte-identical
DEFs of both partitions and the same top.

Revision B0's ECO
~~~~~~~~~~~~~~~~~

The ECO script found its patch on the new A0 bank, but the equivalence check
against the B0 RTL refuted the first two patches, and the third missed setup:

=====  ==============================================  ======  ================  ===========================
Try    Patch                                           Cells   Setup (flow)      Equivalence
=====  ==============================================  ======  ================  ===========================
1      counters' next values from A0 nets matched by   44      +9.7 ps           NOT-EQUIVALENT
       their random values (36 gates, 8 registers)
2      every B0 net behind a new register copied        173     -33.3 ps          EQUIVALENT
3      as 2, with one buffer for each A0 net that       208     +13.4 ps          EQUIVALENT
       several copied gates read (35 buffers)
=====  ==============================================  ======  ================  ===========================

In the first try sub-bank 3's loss count read three A0 nets whose values
agreed with the B0 netlist's on all five rounds of 16,384 random patterns,
and again with 131,072 patterns a round. An equivalence run of the ECO netlist
against the B0 netlist with the registers paired by name found a state where
sub-bank 3's loss count differs: channel 0 without a crossbar credit,
sub-banks 0 and 3 both reading, among 44 register values in all. A
simulation of both netlists in that state, with each value flipped in turn,
showed 31 of them essential, which is why random values never met it. The A0 netlist has no net for the B0 read grant in that form, and the
match was a near copy. The script now copies every B0 net that depends on a
new register (commit ``eac08cb``).

The copies in the second try loaded A0's issue path: one inverter after
``u_subbank3.u_read_queue.read_pointer[1]`` went from 18 to 29 loads, and
the paths from it to ``u_output.issued_group[3]`` and the SRAM pins missed
setup by up to 33.3 ps, with no ECO cell on them. In the third try an A0 net
that two or more copied gates read feeds them through one BUFx2, so it takes
one load more. The third patch is the one built: 8 registers, 200 cells
(208 with the registers), none moved or removed, against the limit of 300.

The top's post-route ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The top built on the new bank's views with unchanged scripts missed two
sign-off checks (``--only slack,electrical``)::

  fail hold/func/FF: -0.006348 ns (at least 0), commit_data[171] to
       u_commit.g_lane[0].u_alloc_buffer.g_entry[0].entry_data[171]$_DFF_P_/D; 13 of 14385 endpoints miss
  fail slew/func/SS: 6 pins over; worst
       u_commit.g_lane[0].u_update_buffer.g_entry[1].entry_data[120]$_DFF_P_/D 0.3269 ns (at most 0.32)

The post-route ECO met hold at its margin and then put slew buffers on the
input nets behind the ports' delay cells, which made them faster (a
``mend_slew`` BUFx4 sits on the failing hold path). It left four delay-cell
nets over the slew limit, because one of their loads had less than 40 ps of
setup slack. The ECO now runs its hold pass a second time after the slew
buffers (64 more delay cells), buffers loads with 15 ps of setup slack or
more, grows a small driver for a single group of loads as well, and buffers
partition inputs from 170 ps (commit ``595a49f``). Each step was one more
top layout, judged with ``--only slack,electrical``:

==============================================  ==========  ==========  ==========================================
Post-route ECO                                  Setup (ps)  Hold (ps)   Electrical
==============================================  ==========  ==========  ==========================================
release 1.1's                                   +7.8        -6.3        6 pins over the slew limit
second hold pass, setup floor 15 ps             +8.1        +6.5        1 pin: a BUFx2 on scan_en, 0.3212 ns
small drivers grown for one group as well       +8.1        +6.5        1 pin: crossbar input 806, 201.7 ps
                                                                        against 196.8 ps
partition inputs from 170 ps (built)            +8.1        +6.5        pass
==============================================  ==========  ==========  ==========================================

Release run
-----------

One ``make -j 3 THREADS=4 signoff`` in a fresh clone of commit ``add64b3``,
with ``build`` linked to an empty folder, built every level of both
revisions, ran each level's whole sign-off and then the project's own checks
on both revisions. Its environment set ``TOP_LANES="hos_top;hos_top_b0"`` and
``SIGNOFF_TOP_CORES=7``, so that the two tops ran side by side at seven cores
each, where the script's default runs them one after the other. Nothing was
run by hand in that folder. It started at 23:26 and ended at 01:18 (112
minutes on 15 cores). A CI run of the same commit's checks shared the
machine from 23:26 to 23:41, and until 00:43 a rebuild of the top in the
working folder did too, which was stopped to keep memory for the two tops.
The least free memory was 9.3 GB (00:40).

The bank, the crossbar and B0's bank are the same DEF files as those built in
the working folder before the release commit (``cmp``), and so is the
top's post-route ECO summary.

=============  ===============  ========  ==========================================
Level          Verdict          Minutes   Checks
=============  ===============  ========  ==========================================
hos_bank       SIGNOFF PASS     24        27 pass; 7 not applicable
hos_xbar       SIGNOFF PASS     45        26 pass; 8 not applicable
hos_bank_b0    SIGNOFF PASS     18        29 pass (frozen and goals too); 5 not applicable
hos_top        SIGNOFF OPEN     46        28 pass; goals open (die area, pending); 5 not applicable
hos_top_b0     SIGNOFF OPEN     48        28 pass; goals open (die area, pending); 5 not applicable
=============  ===============  ========  ==========================================

Figures (``runs/signoff.csv``, from the runs' reports) and short excerpts of
each run's timing and drop checks (``runs/excerpts/``, written by
``scripts/signoff_excerpts.py``):

=============  ==========  =========  ========  ===========  ==========
Level          Setup (ps)  Hold (ps)  IR drop   Power (mW)   Cell area
=============  ==========  =========  ========  ===========  ==========
hos_bank       +18.8       +10.0      0.330%    49.338       7,858.7
hos_xbar       +13.1       +5.3       0.941%    40.967       8,666.8
hos_bank_b0    +16.5       +10.0      0.330%    49.409       7,880.6
hos_top        +8.1        +6.5       1.025%    276.14       4,919.0
hos_top_b0     +8.1        +6.5       1.025%    276.426      4,919.0
=============  ==========  =========  ========  ===========  ==========

The crossbar's layout is release 1.1's. We take its lower power and drop to
come from the workload run, whose activity the power check reads and which
now has the release pairs as well; this was not looked into further.

The own checks of the same invocation (``scripts/signoff_all.sh``) all pass:

========================  ==========================================================
Check                     Result
========================  ==========================================================
scan-sim-all              6, 7 and 34 chains shift intact (B0: the bank's six with the
                          eight new registers, and the top's 34)
xsim                      0 unknown control outputs in 44 cycles (A0 and B0)
latency-pins              9 cycles on the layout netlists (A0 and B0)
flat-timing               setup +19.5 ps at SS; hold +5.4 ps (functional) and +3.6 ps
                          (shift) at FF
flat-timing-b0            setup +18.9 ps; hold +5.4 ps and +1.9 ps
check-floorplan           pass (A0 and B0)
check-targets             bank 52.1% (B0 52.3%), crossbar 52.0%; SLVT 0.03%, 0.00%,
                          0.45% (B0 bank 0.10%); hold cells 784 and 2,475; skew
                          26.0, 45.2 and 22.4 ps at SS; partitions -5.8 to +6.7 ps
                          (SS) and -5.3 to +7.7 ps (FF) against the top's mean; drop
                          1.966% for the top and crossbar together
========================  ==========================================================

``make signoff`` exited with status 2, because the two tops are OPEN, not
PASS.

Hand-off views
--------------

The hand-off views of both revisions were written in a second folder: a
checkout of ``add64b3`` whose files were dated back, beside a copy of the
release run's build folder without its sign-off runs, so that make found
every layout up to date and rebuilt none. ``make handoff``, ``make
check-handoff`` and ``make check-handoff-timing`` pass for A0 and for B0.
At the top, the worst output slack at SS is 18.6 ps less for setup and
47.2 ps less for hold under the hand-off SDC than under the project's
constraints. The same folder ran every own check once before the release
run's own checks; they gave the same results, but for ``check-targets``,
whose drop checks need the sign-off reports that the copy left out.

Not checked
-----------

* The first ECO patch's difference was found by an equivalence run with the
  registers paired by name, which the project's rules do not hold; it was
  run by hand for the diagnosis and is not part of the flow.
* The slew and hold trade at the top's commit inputs leaves +6.5 ps of hold
  and +8.1 ps of setup; no margin was added beyond the post-route ECO's own.

Verification
============

The store is verified at its ports. One self-checking testbench (``tb/hos_tb.sv``)
drives ``hos_top`` and compares every response with the reference model
(``model/hos_ref_pkg.sv``), and both were written from the interface
specification. The partitions have no bench of their own: the sign-off
command runs the same bench for the bank and the crossbar and judges their
coverage and mutants through the instances inside the top. Two short
simulations of our own add what the command does not check, a four-state run
of the top from unknown registers and a scan shift through every chain of the
stitched netlists.

Testbench
---------

The model does not know when the bank checks a request, so it accepts any
outcome that some check time between transfer and response allows: stale only
when the handle may already have been released or not yet allocated, and a
record only as the result of some prefix of the updates in transfer order.
Where the specification fixes the order, a directed case pins the outcome
(``expect_stale``) or checks the cycle. Every run also checks that held
outputs keep their last values while their valid is low (``held_outputs``),
that the ring node passes every other packet unchanged (``ring_pass_through``),
and the ring registers against the model after each step.

The bench has eleven runs, each named by its plusargs (``test=random`` runs
with two seeds). A directed step prints ``RESULT name: ...`` and fails the run
on any miss.

=========================  ================================================================  ==================================
Run                        What it checks                                                    Results
=========================  ================================================================  ==================================
``test=workload``          two allocates and eight conflict-free gathers per cycle for       ``balanced_workload``,
                           2,048 cycles, then after a core reset 600 cycles of the same      ``release_pairs``,
                           rates with every freed slot in two sub-banks of each bank, then   ``one_sub_bank_updates``,
                           after another core reset 100 cycles of allocates with every free  ``release_one_sub_bank``,
                           slot in one sub-bank of each bank: at least 7.9 records and 1.9   ``gather_records_per_cycle``,
                           commits per cycle in each, at most 10 cycles of latency, and the  ``commit_records_per_cycle``,
                           activity for power                                                ``gather_latency_cycles`` (figures)
``test=warps``             eight records in every steady cycle of a warp stream, two         ``warps_fixed_sub_banks``,
                           allocates per cycle with releases at the same rate, and 1,500     ``warps_rotating_sub_banks``,
                           cycles of gathers from random sub-banks at full rate              ``allocate_stream``,
                                                                                             ``crossbar_pressure``
``test=conflicts``         eight lanes on one sub-bank, both lanes updating one bank, the    ``eight_lanes_one_sub_bank``,
                           lane order of updates, A0 holding writes under a read stream,     ``both_lanes_one_bank``,
                           a gather after an update's completion while the write is held,    ``partial_updates_under_gathers``,
                           and releases one cycle after an update                            ``lane_order``, ``a0_write_wait``,
                                                                                             ``read_behind_held_write``,
                                                                                             ``release_after_update``
``test=stale``             freed slots, double releases and same-cycle checks in lane        ``lone_gather_latency``,
                           order, updates overtaken by a release, credits of dropped         ``freed_slot_stale``,
                           updates, and old handles after reuse                              ``same_cycle_checks``,
                                                                                             ``release_races``,
                                                                                             ``overtaken_updates``,
                                                                                             ``stale_update_credits``,
                                                                                             ``many_stale_updates``,
                                                                                             ``old_handles``
``test=wrap``              one slot reused 4,096 times while old handles stay stale          ``wrap``
``test=full``              exactly 1,024 allocates fill the store, every slot reused over    ``every_slot_reuse``,
                           both request channels, offers along one row, updates while        ``offers_one_row``,
                           allocates wait, one free slot, and a sub-bank whose writes a      ``updates_while_full``,
                           read stream holds back                                            ``one_free_slot``,
                                                                                             ``busy_sub_bank_allocate``
``test=core_reset``        the core reset alone in mid-traffic with CONTROL written once,    ``core_reset_one_write``,
                           twice and during the reset, the first transfers after it, and a   ``core_reset_two_writes``,
                           reset that finds every sort lane's buffer full                    ``core_reset_write_during``,
                                                                                             ``core_reset_full_sort_buffers``
``test=ring_reset``        the ring reset alone in mid-traffic: CONTROL kept, packets        ``ring_reset``
                           dropped during it and none lost after it
``test=registers``         CONTROL fields, bank steering, counting off and on, read-only     (register checks only)
                           and unused addresses, packets for other nodes
``test=random +seed=N``    four rounds of mixed traffic with stale handles, each with its    (model checks only)
                           own mix and number of live records, with seeds 1 and 2
=========================  ================================================================  ==================================

The release pairs of ``test=workload`` start from 900 allocates after the core
reset, which leave 124 slots free. In cycle c, lanes 2p and 2p+1 gather from
bank (p + c) mod 4, from sub-banks 0 and 1 when c is even and from 2 and 3
when c is odd, and lanes 6 and 7 release. Banks 1 and 3 then free slots only
in sub-banks 0 and 1, and banks 0 and 2 only in sub-banks 2 and 3. The
releases take the oldest record of their sub-bank rather than one from the
largest pool, as the balanced phase does, so the free slots stay where they
were freed. A bank that offered at most one slot per sub-bank reads 1.600
commits per cycle here, and the run fails.

The release of one sub-bank fills the store with 1,024 allocates after the
second core reset. Lane 0 then sends whole-record updates to sub-bank 0 of
banks 0 and 2 by turns and lane 1 to that of banks 1 and 3, so the lanes never
meet on a bank, and their completions over 100 cycles must reach 1.9 per cycle
(``one_sub_bank_updates``, 2.000). This shows that the write queues and credits
of those four sub-banks take two writes a cycle. Every record of sub-bank 0 of
each bank is then released (256 gathers over the eight lanes), and after 40
idle cycles both lanes present an allocate in every cycle. The handles
returned in cycles 11 to 110 give the phase's commit rate, and
``commit_records_per_cycle`` is the lowest of the three phases. A bank that
closes a sub-bank to refills for two cycles after each refill reads 1.340 here,
and the run fails. The 256 releases into four sub-banks wait on each other,
so the largest latency on the run's last line reads far above 9. The latency
figure counts only the measured windows of the first two phases.

The runs take about 16 s together in Verilator on this machine, 9 s of it in
``test=wrap``.

Tests added for surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``every_slot_reuse``
  On a full store we release every slot and refill the store, then release
  rows 32 to 63 of every sub-bank and refill those, then release every slot
  again with the request channels swapped and refill. In each cycle lanes 2k
  and 2k+1 release two slots of bank k, so the lower lane's request goes on
  channel 0 and the upper lane's on channel 1, and every slot is released on
  each channel at least once. The two halves of a sub-bank end one
  generation apart. Every refill must take exactly the freed slots at their
  old generation plus one, and all 1,024 records must then gather as written.

``offers_one_row``
  On a full store we free one row of a bank in two or three sub-banks, let
  the offers settle, and then free the same row in the remaining sub-bank. A
  bank refills an invalid offer while a sub-bank that no valid offer holds has
  a free slot, so it must then offer all three slots, and three allocates
  must be answered in three consecutive cycles. This runs for every bank and
  every sub-bank freed last, with the settled offers in offers 0 and 1 or in
  offers 1 and 2.

``read_behind_held_write``
  Lanes 1 to 3 read one record of a sub-bank 48 times, which holds its writes
  back under the A0 rule, while commit lane 0 updates four other records of
  it. Lane 0 gathers one of the four in the cycle of its completion and must
  get the update. A round puts four writes and 49 reads into the sub-bank,
  one more than a multiple of the eight read-queue entries, so over 32 rounds
  the gathered record meets every pair of write-queue and read-queue entry,
  in every sub-bank of bank 0. The counts follow ``READ_QUEUE_DEPTH``.

``crossbar_pressure``
  Every lane gathers from a random sub-bank of the store in every cycle for
  1,500 cycles. The records of one lane then reach the crossbar out of step
  from several banks, so channel heads wait on their group and the channel
  buffers fill to their five credits. Every request must be answered once
  with its record.

``core_reset_full_sort_buffers``
  All eight lanes gather one record until every ``sort_ready`` is 0, and the
  core reset is applied in that cycle. The buffered requests must be lost:
  ``gather_valid`` stays 0 for 40 cycles after the readies rise, and a gather
  of the old handle is stale.

RTL freeze
----------

The RTL is frozen as it stands since commit ``3a5438d`` (eight-entry read
queues), the last change to ``rtl/``. The first full pass of the layout
(records *Partitions closed on extracted wires* and *hos_top: clock trunk,
global route and the first detailed routes*) was built from it. The
crossbar's output paths were closed by their share of the partition budget.
One miss of that pass may call for an RTL change. The wires from the banks
to the crossbar take about 750 ps against the 333 ps of the budget, and a
register stage on those channels, with one more crossbar buffer entry, keeps
the bench's rates at a latency of 10 cycles (the top's record, section *A
register stage on the channels*). A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its commit, and the
bench, coverage and mutant checks run on it in CI.

Coverage
--------

The sign-off command measures lines and branches over each level's RTL with
all runs together. Every level was at 100% before these changes and still is,
so no line needed an exclusion and none is listed.

=========  =====================  =====================  =================================
Level      Lines                  Branches               Run
=========  =====================  =====================  =================================
hos_top    750 of 750 (100%)      223 of 223 (100%)      ``make ci`` (``build/signoff/hos_top.ci``)
hos_bank   309 of 309 (100%)      97 of 97 (100%)        ``make ci`` (``build/signoff/hos_bank.ci``)
hos_xbar   69 of 69 (100%)        27 of 27 (100%)        ``make ci`` (``build/signoff/hos_xbar.ci``)
=========  =====================  =====================  =================================

Full line coverage says little here, because most lines of the bank and the
crossbar are reached by the first few gathers. The mutants below are the
better measure.

Mutants
-------

The mutant check passed at every level before and after these changes. The
table lists every survivor of the runs before, by the numbers of those runs,
and what answers it now. Each RTL change renumbers the draw, so the final
runs give some of them other numbers.

=====  ======  =================================================================  ==========================================
Level  Mutant  Change                                                             Answer
=====  ======  =================================================================  ==========================================
top    14      clock inverted at the clock gate of crossbar channel 4, entry 3    set aside, see below
top    25      sub-bank compare of the offer mask stuck at 1 (bank 3): a valid    caught by ``offers_one_row``
               offer hides its row in every sub-bank
top    28      ``!credit_pending`` stuck at 1 in the write-credit check           argued equivalent, see below
top    99      rotating sub-bank preference of the offer refill, bit 0 stuck      caught in ``test=full``
               at 0: a refill can offer a slot twice
top    101     reset of ``head_valid`` in the buffer of sort lane 1 lost           set aside, see below
top    91      count of crossbar channel 3, bit 3 stuck at 0, drawn in a run      caught by ``crossbar_pressure``
               between
bank   10      rotating priority of the read issue, ``last_subbank[0]`` stuck     set aside, see below
               at 0
bank   13      blocker bit of write entry 2 cleared in the read queue of          caught by ``read_behind_held_write``
               sub-bank 2 without its write leaving
bank   27      row bit 5 of the channel 0 pending release stuck at 0 in one       caught by ``every_slot_reuse``
               slot's generation write
bank   104     channel 1 generation write of one slot lost                        caught by ``every_slot_reuse``
xbar   12      ``in_valid`` stuck at 0 in the head request formed during reset    set aside, see below
xbar   91      ``count_q[0]`` of channel 3 stuck at 0                              caught by ``crossbar_pressure``
xbar   99      ``held[4]`` of channel 4 stuck at 0                                 caught by ``crossbar_pressure``
=====  ======  =================================================================  ==========================================

The first version of ``read_behind_held_write`` placed the gathered read in
whichever read-queue entry came next and missed bank mutant 13, which acts in
one read-queue entry only, so the rounds now step through every entry.

=========  ===================  ================================================
Level      Survivors before     Survivors after
=========  ===================  ================================================
hos_top    14, 25, 28, 99, 101  14, 28, 99 (99 is the lost ``head_valid`` reset,
                                101 before)
hos_bank   10, 13, 27, 104      10
hos_xbar   12, 91, 99           12
=========  ===================  ================================================

The after column comes from ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants`` on the present RTL and bench.
Each caught mutant was also run alone against the new bench before that.

The remaining survivors change nothing that the specification fixes:

Top 14
  An inverted clock at an entry's clock gate makes the entry load half a
  cycle early. Its data comes from registers of the rising edge and is read
  no earlier than the next rising edge, so a zero-delay simulation cannot
  tell the two apart. Only timing can, as a half-cycle path, so we set it
  aside for the timing checks.

Top 28
  The mutant differs only when a credit returns while a spend waits in the
  dispatch register and the counter is 0. A spend needs a
  credit, so the counter one cycle later holds at least that credit:
  ``credit_pending`` implies ``credit_count >= 1`` and so ``credit_level[1]``.
  The invariant breaks only if a bank returns a credit it was never given,
  which the bank's port rules exclude (one pulse per write-queue entry that
  leaves). The command's proof cuts the banks away and leaves their credit
  outputs free, so it cannot close. We did not run a formal proof of our own.

Top 101 (99 in the final run)
  The buffer's entry bits are reset, so ``head_valid`` reloads 0 on the
  second edge of the reset even without its own. Only a core reset shorter
  than two cycles shows the mutant, and the specification requires 16.
  ``core_reset_full_sort_buffers`` covers the behaviour that the reset must
  give and does not catch it.

Bank 10
  The priority becomes sub-bank 1 or 3 instead of the one after the last
  served. Which sub-bank issues first is free in the specification. While one
  channel is out of crossbar credit, the mutant can favour one sub-bank for as
  long as it has reads, which shows only as latency, and the latency bound
  holds only without contention.

Xbar 12
  The term acts only while the crossbar's reset is active and a record
  arrives in two consecutive reset cycles. The banks share the crossbar's
  reset register and hold ``channel_valid`` low from its first cycle, so the
  top never produces this. The bench drives partition ports only as the top
  does.

Four-state simulation
---------------------

``make xsim`` runs ``tests/xsim/hos_xsim_tb.sv`` on the top's RTL in the
simulator in four states, with every register starting unknown and the kit's
cell models for the instantiated clock gates and clock mux. Both resets are
held for 24 core cycles, which is at least 4 ring cycles. From the 16th core
cycle of the reset on, the run fails if ``commit_alloc_ready``,
``commit_update_ready``, ``commit_resp_valid``, ``sort_ready`` or
``gather_valid`` is unknown at any falling edge of ``clk``, and from the 4th
ring cycle of the ring reset on if ``ring_out_valid`` is unknown at a
falling edge of ``ring_clk``. After the reset come a few idle cycles, one
allocate and one gather of its handle, whose record is checked.

.. code-block:: text

   $ make xsim
   four-state simulation of hos_top from rtl/, log in build/xsim/xsim.log
   RESULT xsim: 44 core cycles checked from the 16th reset cycle on, 0 with an unknown control output
   XSIM PASS

For the fault run, ``make xsim-bad-case`` copies ``rtl/`` to
``build/xsim/bad/``, removes the reset of ``commit_resp_valid`` in the commit
front end, and passes only when the run fails on that output. It failed with
``commit_resp_valid xx`` in 12 cycles, from the 16th reset cycle until the
register first loaded after the reset.

Scan shift simulation
---------------------

``make scan-sim-LEVEL`` (``hos_bank``, ``hos_xbar``, ``hos_top``) shifts a
random pattern through every chain of the level's stitched netlist in the
simulator, with the kit's cell
models and no timing. ``scripts/scan_bench.py`` reads the chain list
(``build/LEVEL/scan_chains.txt``) and fills the level's hookup, chain lengths
and stage checks into ``tests/scan/hos_scan_tb.sv``. At a partition
``scan_en`` is held at 1 and the pattern is clocked with ``clk``. At the top
``test_mode`` and ``scan_en`` are held at 1 with ``clk`` at 0, and the pattern
is clocked with ``scan_clk`` through the top's own chains and the partitions'
chains behind their scan ports (bank b chain j is top chain 6b + j, crossbar
chain j is top chain 24 + j).

Each chain is shifted for the longest chain's length plus 64 cycles. Output k
of a chain of L stages must equal input k - L, inverted when L is odd, since
every SDFH stage drives QN only. In the last eight cycles the QN pin of every
listed stage is also checked against the bit that should have reached it, so
the run checks the list stage by stage as well as the chain lengths.

The kit has simulation models for its RVT cells only. The LVT and SLVT cells
of the netlists get renamed copies of their RVT models, which have the same
function.

=========  ======  ======  =======  ===========  ============  ======
Level      Chains  Stages  Longest  Output bits  Stage values  Result
=========  ======  ======  =======  ===========  ============  ======
hos_bank   6       10,314  1,719    384          82,512        pass
hos_xbar   7       13,121  1,875    452          104,968       pass
hos_top    34      59,792  1,875    6,134        478,336       pass
=========  ======  ======  =======  ===========  ============  ======

The netlist is the newest of ``3_place.v``, ``4_cts.v``, ``5_route.v`` and
``6_final.v`` in ``build/LEVEL/``, because a later stage can be left over from
an earlier run. The figures above come from the placed netlists
(``3_place.v``) and move with every new placement.

The top run takes about three minutes, the partitions two seconds each. For
the fault run we swapped the instances of stages 99 and 100 of bank chain 0
in a copy of the list. The run failed with wrong stage values at those two
stages only (12 on the first netlist, 8 on the current one), while the chain
outputs still matched. ``make scan-sim-bad-case`` repeats this and passes only
when the run fails there.

Known weaknesses
----------------

* The model cannot tell when a request was checked, so where the order is
  free it accepts every allowed outcome and cannot show that a particular
  one occurs. Latency is bounded only without contention
  (``lone_gather_latency``, the workload figure).
* Revision B0 is not run. The bench takes ``+revision=B0``, but no run in the
  list uses it, and ``read_behind_held_write`` relies on A0 holding writes
  back.
* The bench sees only ports. ``crossbar_pressure`` fills the crossbar's
  channel buffers with random traffic. A temporary probe showed every channel
  holding five records without a pop 10 to 21 times in one run with the
  command's seed, but the bench itself cannot see this, and another seed or a
  changed latency could reach it less often.
* ``read_behind_held_write`` and ``every_slot_reuse`` are shaped by the
  design's queue depths and by lane pairing into request channels. Their
  expected values follow from the specification, but how completely they
  visit write-queue entries, read-queue entries and channels depends on the
  RTL keeping its present depths and timing.
* Partition ports are driven only as the top drives them. Behaviour the top
  never produces, such as a record on ``in_valid`` during the crossbar's reset
  or a credit returned that was never spent, is not tested.
* Top mutant 28 (29 in the final run) rests on a written argument, not on a proof.
* The four-state run is one short sequence and checks the control outputs
  only. Data outputs may stay unknown until first written. It uses the RTL,
  not a netlist.
* The scan run has no timing and checks shifting only, not capture. At the
  top it uses the partitions' current netlists, which may be newer than the
  top's own. LVT and SLVT cells are simulated with RVT models.
* Full line and branch coverage hides how little of the bank's state space
  the short runs visit.

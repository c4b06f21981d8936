Commit rate with the freed slots in two sub-banks
=================================================

The store took 1.600 allocates per cycle, against the 1.9 of the targets,
when every slot that the sort unit frees lies in two sub-banks of each bank.
Each bank offered at most one slot per sub-bank, because a refill took only a
sub-bank that no valid offer held. A used offer is usable again five cycles
after its allocate leaves its buffer (specification, section Commit path), so
a bank whose free slots lay in two sub-banks held two offers and took two
allocates in five cycles, and four such banks took 1.6 a cycle. The
project's workload drew its releases from the largest pools, which kept the
free slots spread over every sub-bank, and read 2.000.

Test
----

The workload run now has a second phase, the release pairs, after a core
reset. After 900 allocates, 124 slots are free. In cycle c, lanes 2p and 2p+1
gather from bank (p + c) mod 4, from sub-banks 0 and 1 when c is even and 2
and 3 when c is odd, and lanes 6 and 7 release, while both commit lanes
allocate in every cycle. Its commit rate over cycles 200 to 800 joins the
run's figure, which is the lower rate of the two phases. On the bank's offers
as they stood (commit ``8129ad4``)::

  RESULT balanced_workload: 8.000 gathers and 2.000 commits per cycle over 2048 cycles
  RESULT release_pairs: 8.000 gathers and 1.600 commits per cycle over 600 cycles; ... 426 free slots at the end
  FIGURE commit_records_per_cycle 1.600
  BENCH MISMATCH commit rate 1.600 records per cycle, at least 1.9 required

Fix
---

A refill still prefers a sub-bank that no valid offer holds, and now takes a
held one when no other has a free row (commit ``27311e1``). That alone would
offer one slot twice: the candidate search runs two cycles behind the offers,
so for two cycles after a refill the sub-bank's candidate can still be the
slot just offered. A sub-bank is therefore closed to refills for the two
cycles after one, which two registers per sub-bank hold. A sub-bank can then
refill an offer every third cycle, so a bank with free rows in two sub-banks
refills its three offers as fast as the five-cycle loop uses them. The
preference costs one 4-bit select ahead of the refill's choice, and the
closure comes from registers.

==========================  ============  ============  ==========
Simulator run               Gathers       Commits       Latency
==========================  ============  ============  ==========
balanced phase, before      8.000         2.000         9
release pairs, before       8.000         1.600         9
balanced phase, after       8.000         2.000         9
release pairs, after        8.000         2.000         9
==========================  ============  ============  ==========

Every other run of the bench passes on the new offers (the simulator, one
run per test, on commit ``27311e1``). Two variants of the module, run the same
way and not kept, show that both cycles of the closure are needed:

Mismatches reported by the bench's reference model:

==========================  =============  =============  ======================
Variant                     test=full      test=wrap      test=random +seed=2
==========================  =============  =============  ======================
no closure                  602            14,361         4
one cycle of closure        601            14,361         4
two cycles (built)          pass           pass           pass
==========================  =============  =============  ======================

The closure is there so that no slot is offered twice, and these runs show
the bench failing without it; we did not trace the mismatches to the slot
that was offered twice. The bank's layout, revision B0's ECO
and the sign-off that follow from the change are in the record *Release 1.2
run*.

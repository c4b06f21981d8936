Commit rate with the free slots in one sub-bank
===============================================

Release 1.2 kept two allocates a cycle while the freed slots lay in two
sub-banks of each bank, but the store took only 1.34 allocates a cycle when
all free slots of each bank lay in one sub-bank. The candidate search runs two
cycles behind the offers, so the bank closed a sub-bank to refills for the
two cycles after each refill, because until then its candidate could still
name the slot just offered. A bank whose free slots all lay in one sub-bank
therefore refilled one offer in three cycles, however many offers it had,
and four such banks took 4/3 a cycle.

Test
----

The workload run now has a third phase after another core reset, the release
of one sub-bank (verification plan, section Runs). It fills the store, sends
whole-record updates to sub-bank 0 of every bank at two a cycle with the
lanes on alternate banks, releases every record of those four sub-banks, and
after 40 idle cycles presents an allocate on both lanes in every cycle. The
handles returned in cycles 11 to 110 give its commit rate, and the run's
``commit_records_per_cycle`` is the lowest rate of the three phases. On the
offers of release 1.2 (commit ``7864a3c``)::

  RESULT one_sub_bank_updates: 2.000 updates completed per cycle over 100 cycles, 130 sent on lane 0 and 130 on lane 1
  RESULT release_one_sub_bank: 1.340 allocates per cycle over cycles 11 to 110, handles by bank.sub-bank 0.0:34 1.0:34 2.0:33 3.0:33; 66 lane-cycles with commit_alloc_ready low, 100 free slots at the end
  FIGURE commit_records_per_cycle 1.340
  BENCH MISMATCH commit rate 1.340 records per cycle, at least 1.9 required

The updates show that the write queues and credits of the same four
sub-banks take two writes a cycle, so the shortfall lies in the offers.

Fix
---

The closure is gone (commit ``bc7d860``). Instead, the first search cycle
leaves out, in each sub-bank, the two candidates that are already on their
way to a refill: the registered candidate, which a refill can take in the
same cycle, and the row that the second search cycle is forming (the
registered row of the lowest block with a free row). A candidate then never
names a slot offered in the two cycles before, and one sub-bank can be
refilled in every cycle. A candidate that no refill takes is left out of one
search only. Both masks come from registers, and the second adds a lowest-block
select of eight bits ahead of the row mask, so the search stays a two-cycle
pipeline.

==============================  ============  ============  ==========
Simulator run                   Gathers       Commits       Latency
==============================  ============  ============  ==========
balanced phase, before          8.000         2.000         9
release pairs, before           8.000         2.000         9
release of one sub-bank, before               1.340
balanced phase, after           8.000         2.000         9
release pairs, after            8.000         2.000         9
release of one sub-bank, after                2.000
==============================  ============  ============  ==========

After the fix the handles spread 50 to each of the four sub-banks in the
window, and ``commit_alloc_ready`` stays high in every lane-cycle. Every other
run of the bench passes on the new offers (the simulator, one run per test,
and the sign-off command's bench check). Two variants of the module, run the
same way and not kept, show that both masks are needed:

==================================  =============  =============  ===============
Variant                             test=full      test=wrap      test=workload
==================================  =============  =============  ===============
registered candidate not masked     9              14,361         136
forming candidate not masked        598            14,364         76
both masked (built)                 pass           pass           pass
==================================  =============  =============  ===============

The figures are mismatches reported by the bench's reference model, and the
workload's come from its new phase. Both variants pass ``test=random`` with
seeds 1 and 2.

Layout
------

The new bank missed setup at sign-off by 1.8 ps, on nine ``commit_data``
inputs (the flow's last stage read -5.0 ps on channel outputs, which pass at
sign-off). The
routed ECO had padded those inputs with a third delay cell for hold. Their
capture registers sit on an ungated branch of the tree that is clocked 49 ps
before the tree's mean at SS and 28 ps after the hold reference at FF, so
the inputs need delay for hold and lose it for setup. At sign-off the padded
inputs had 30 ps of hold to spare at FF. The ECO stage now takes hold cells
and input delay cells off paths with less than 10 ps of setup slack and
repairs hold again 10 ps clear of setup, for the bank only (commit
``62351a1``).

============================  ==============  ==============  ===========
Bank, sign-off slack check    Setup (ps)      Hold (ps)       ECO holds
============================  ==============  ==============  ===========
release 1.2 bank              +18.8           +10.0           96
new offers, ECO as before     -1.8            +7.3            103
ECO repair 10 ps from setup   +0.9            +7.3            60
and padding taken off first   +12.4           +9.9            88
============================  ==============  ==============  ===========

The last column counts the hold cells that the ECO stage added. The release
run of these changes is in the record *Release 1.3 run*.

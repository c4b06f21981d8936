Bank: offer refill a cycle after the allocate
=============================================

The placed bank missed setup by 95.9 ps at the slow corner (909 ps, 30 ps
uncertainty, 5% derates), with 72 failing endpoints. Every path in the report
was the offer refill. In the port-register cycle of an allocate, commit_slot
was compared with the three offers, the result decided which sub-banks stayed
held, and the refill then walked the three offers one after another to give
each free one a sub-bank, a row and a generation. That is about 25 logic
levels::

  Startpoint: commit_alloc_q$_DFF_P_
  Endpoint: u_offers.port_slot[11]$_SDFF_PP0_
                               926.5   data arrival time
                               830.6   data required time
                               -95.9   slack (VIOLATED)

Fix
---

We took the compare and the walk out of one cycle. In the port-register cycle
an allocate now only clears the valid bit of the offer that it used. In every
cycle the lowest-numbered invalid offer is refilled from registers alone (the
offer registers and the candidates), with a sub-bank that no valid offer
holds, and each offer still tries the sub-banks after its last one first. The
compare of each candidate with the offers was dropped, because a candidate
that equals a valid offer is in a held sub-bank and is never chosen.

A refilled offer now reaches the front end's copy five cycles after the
allocate leaves its buffer, one cycle later than before. The front end blocks
a used offer for cycles L+1 to L+3 and from L+4 reads its copy, which then
holds the bank's offer register of edge L+3. That register shows the used
offer invalid, and the front end does not use an invalid offer, so the front
end needs no change. Twelve offers, each usable once every five cycles, give
2.4 allocates per cycle against the two required.

A slot cannot be offered twice. The allocated bit is set at the same edge at
which the offer turns invalid, and until then the offer masks the slot from
the candidate search. A candidate from a search that ran before the slot was
offered arrives while the offer still holds its sub-bank.

After a reset the three offers of a bank appear one per cycle, in the fourth,
fifth and sixth cycle after the bank's reset input falls. Before the change
all three came in the fourth. At the top, counting from the first cycle
without the synchronized core reset, the front end's copy has the first offer
in cycle 6 and all three in cycle 8. The readies rise in cycle 7, and an
allocate taken then leaves its buffer in cycle 8 at the earliest. The
start-up count of six cycles is therefore unchanged.

The stale_update port was driven through an inverter, because the kit's scan
flop has only a QN output. The flop now holds the inverted pulse (reset to 1),
so its QN drives the pin directly::

  before  stale_update$_SDFF_PP0_/QN -> _45301_/Y (INVx1) -> stale_update   arrival 117.2, slack 125.8
  after   stale_update_n$_SDFF_PP1_/QN -> stale_update                     arrival  94.6, slack 148.4

Results
-------

Both placements ran the partition's own stage scripts through detailed
placement, with the same constraints and ideal clocks. The SRAM's timing view
is typical only, so every figure here is an estimate.

==================================  ==========  ==========
                                    Before      After
==================================  ==========  ==========
Cells after synthesis               40,197      39,639
Flops                               9,954       9,954
Synthesized area (um2)              12,221.2    12,167.3
Placed cells (without taps)         43,392      42,942
Utilization                         53.26%      52.95%
Worst setup slack                   -95.9 ps    -42.0 ps
Total negative slack                -2,347.8    -414.5 ps
Failing endpoints                   72          25
stale_update port slack             +125.8 ps   +148.4 ps
==================================  ==========  ==========

No path from the commit's port register through the refill is left in the
report. Three groups of paths still fail after placement:

* the candidate's generation read, from ``u_offers.lookup_row`` through the
  64-entry table select and the refill's sub-bank choice to
  ``u_offers.offer_generation`` (-42.0 ps, four endpoints, +49.2 ps before
  from the same start point),
* the commit_slot input pins to the commit's row copies (``lookup_row``) and
  ``commit_slot_q`` (-34.9 ps, -39.7 ps before),
* the gather table read, ``lookup_row`` to ``u_tags.table_generation``
  (-32.4 ps, +39.3 ps before).

The first and the last start with a read of the slot table, which did not
change. They lost 70 to 90 ps because the table's cells were placed
differently, which shows how close to the clock the table reads are.

We also tried registering the candidate's generation one cycle before the
refill, with the candidate's row and valid bit delayed to match. The offer
generation paths passed, but the gather table read became the worst path at
-71.3 ps with 43 failing endpoints, so that version was not kept.

Synthesis alone now reports -56 ps on a different path, from
check_request_slot to a read-queue valid bit, which its own estimate with
layout buffering puts at +9 ps. That path does not fail after placement.

Checks
------

The changed RTL was linted with Verilator (-Wall) and gave the same warnings
as before. The synthesized netlist and the placed netlist were both proved
equivalent to the changed RTL.

A smoke testbench of the bank modelled the front end's timing: a dispatch
register on every input, a registered copy of the offers and a used offer
blocked for three cycles. It ran in the simulator with three seeds and covered
the directed cases of the check-stage testbench, 1,000 cycles with an
allocate tried in every cycle and random releases, a full bank, release and
refill after it, random traffic with crossbar back-pressure, and a reset in
mid-traffic. It checked in every cycle that the valid offers are in different
sub-banks, that each offer's generation is the slot's, and that an offer is
invalid from the third cycle after it was used, and at every allocate that the
slot was free. All seeds passed. One bank took 600 allocates in the 1,000
cycles (750 before the change), which is three in five cycles. Three
deliberate faults were each caught: a used offer never cleared, a refill
allowed into a held sub-bank, and a search that does not mask the offered
rows.

The top-level testbench with the changed bank passes its random, full,
core_reset, conflicts and registers tests. Its workload, stale and warps tests
fail with the bank before the change as well, and were not examined here.

Not checked: clock tree, routing and hold, the sign-off command, and the
model-checked protocol, which has no cycle timing for the refill. The
sustained commit rate at the top was not measured, because the workload test
fails for other reasons.

Protocol models
===============

The ordering and slot-reuse rules of the interface specification are checked
by two small Murphi models. They were written alongside the bank RTL rather
than before it, and what they found went into the interface specification
and the testbench afterwards. We check them
with rumur, which turns a model into a C verifier that visits every reachable
state. ``make model`` builds and runs both, with generated files under
``build/model/``, and fails on any violated property. The runs are not part
of CI.

Both models are cut to the smallest size at which requests still collide:
two slots, two requests arriving together, and updates racing releases. Every
queue and buffer has a fixed depth, and any message that a state does not
expect (an allocate into a slot that is not free, a push into a full queue)
is an error.

Message model
-------------

``formal/hos_messages.m`` follows the messages of one bank without timing.
Each step is one message moving one place: a commit or request transferred
at the ports, a commit or request sent by the front end, a check at the bank,
a write or read issued to an SRAM, a record delivered by the crossbar, or an
offer copied into the front end. Any interleaving of these steps is explored.

=========================  ==============================================
Item                       Size in the model
=========================  ==============================================
bank, sub-banks, slots     one bank, two sub-banks of one slot each
generation                 2 bits (one more bit is kept as a ghost)
sort lanes                 2, one-entry buffers
commit buffers             one allocate and two updates, in transfer order
write and read queues      one entry per sub-bank, with credits
crossbar                   one channel with a one-entry buffer and credit
updates per record         2
operations in flight       at most 3
=========================  ==============================================

The checks are:

* ownership: no allocate response names a slot that is still handed out, an
  allocate always finds its slot free and offered, and a read of a freed slot
  is never valid;
* data: a gather returns the record of its own handle, with every update whose
  completion appeared before the gather was transferred;
* order: each update is applied to the record left by the update before it, in
  transfer order;
* credits: for every sub-bank and channel, the credits at the front end plus
  the entries they cover equal the queue depth, in every state;
* deadlock: no reachable state is left without a possible step.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* The commit path is one step. A commit enters the bank's input and its
  response appears together, because in the RTL both happen two cycles after
  the commit leaves its buffer and a gather takes at least two more cycles to
  reach the bank. Requests may otherwise take any time.
* The bank checks commits and requests in arrival order, and the two orders of
  a tie are both explored. The specification fixes requests first, which is
  one of them.
* An offer, once made, stays until its allocate arrives. The front end marks
  an offer used when it sends an allocate into it, and clears the mark only
  when its copy of that offer changes.
* A stale request goes through the read queue and the arbiter like any other,
  so that its read credit and its response follow the same path.
* An allocate takes a write credit for the offer's sub-bank, and an update
  dropped as stale returns its credit at the check. Both are needed (see
  Findings).
* Generations are stored relative to each slot's own generation, so that
  states that differ only by a constant offset are one state. A ghost bit
  above the two compared bits tells a handle that matches after a wrap from a
  truly valid one.
* The neighbours hold at most three operations in flight. Without this limit
  the run does not finish in five minutes.

Pipeline model
--------------

``formal/hos_bank_pipeline.m`` is one bank, one sub-bank with two slots,
cycle by cycle. One rule is one clock edge, and its parameters are what the
front end sends that cycle (zero, one or two requests for one slot, with a
release on either channel, and an allocate or an update) and whether the
crossbar frees its buffer entry. The edge runs the stages of the plan:

======  ========================================================================
Edge    Work in the model
======  ========================================================================
2       request and commit port registers, handle response for an allocate
3       generation check of channel 0, then channel 1, then the commit, each
        seeing the earlier ones of the same cycle; entries pushed to the queues
4       arbiter: read or write, with the read-modify-write holding the SRAM for
        a second cycle; free-slot return when a release is read
======  ========================================================================

Credits come back through one register each way, the front end's copy of the
offer is one cycle behind the bank's, and a commit takes two cycles from its
buffer to the port. Each record holds two words, and each word holds the
number of the update that last wrote it, so a read that returns words from
two different prefixes of the update list is caught.

The arbiter follows the revision. In A0 a read wins unless the head read's
slot matches a queued write (or the merge in progress). In B0 a write that
has lost three cycles in a row wins the next one. The model checks the same
ownership, data, order and credit properties as the message model, and in B0
also that a queued write never waits more than three cycles without a write
issuing.

The generation is one bit here. That is enough because no handle stays in the
bank's pipeline across a reuse of its slot, and the wrap itself is covered by
the message model. The write queue holds two entries and the read queue two,
or three for the A0 wait run.

A0 write wait
~~~~~~~~~~~~~

The wait check is run against A0 with a three-entry read queue, where it is
expected to fail, and it does. In the trace slot 0 is allocated and updated,
gathers of slot 0 fill the read queue, and slot 1 is allocated. From the cycle
in which slot 1's record is queued, the front end sends one gather of slot 0
per cycle. The head read is always for slot 0 and never matches the queued
write for slot 1, so the read wins every cycle, and the write is still waiting
after seven cycles, which is as far as the counter goes. Nothing in A0 ends
this while the gathers keep coming. B0 passes the same check with a bound of
three cycles at the normal depths. With a two-entry read queue the same stream cannot be kept up,
because a read credit takes three cycles to come back (send, check, issue and
return), and the write gets every third cycle. The RTL's deeper queues do not
have that gap.

Findings
--------

Allocate without a write credit
  The specification lets an allocate leave its buffer with an offer alone.
  The model then overflows a write queue: an allocate into sub-bank 0 is sent
  while the sub-bank's only credit is still at the front end, an update to
  sub-bank 0 takes that credit, and the update reaches a write queue that the
  allocate has already filled. The fix is that an allocate leaves only with an
  offer whose sub-bank has a write credit, and spends it. The model runs with
  that rule.

Stale update without a credit
  A stale update is dropped at the check and never occupies a write-queue
  entry, so a credit returned per freed entry is never returned for it. The
  trace: slot 0 is allocated, a gather with release of it is checked, an
  update with the released handle arrives and is dropped, and the front end
  has one credit fewer from then on. After as many stale updates as the queue
  is deep, the sub-bank takes no more updates, and because updates leave
  oldest first, no lane's update leaves again. The fix is a write-credit pulse
  for every update dropped as stale, in its check cycle. The model runs with
  that rule. The RTL reaches the same balance another way: a stale update is
  queued with a drop mark and returns its credit when its entry leaves.

Generation wrap in flight
  The specification limits how long after its release a handle may be
  presented, but not how long a request or update may wait between its
  transfer and the bank's check. With the one-bit-wider ghost the model finds
  this trace: lane 0 takes a gather of slot 0 (generation 0) and keeps it in
  its buffer, lane 1 releases slot 0 and an allocate reuses it four times
  (generations 1, 2, 3 and 0), and then lane 0's gather reaches the bank. Its
  generation matches, so it returns the fourth owner's record instead of a
  stale response. In the RTL this needs 4,096 reuses of one slot (at least
  32,768 cycles) while the request waits. A lane that loses every conflict
  can wait that long, and so can an update behind a write held back by A0.
  The normal run therefore assumes that no request or update is older than
  three releases of its slot, which stands for the 30,000-cycle rule applied
  from transfer to check.

Tests for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

The first two findings and the A0 wait have directed tests at the top ports.
Every record, handle, completion and counter is checked against the reference
model. The generation wrap in flight needs a request to wait longer than the
30,000-cycle bound that the interface specification now states, so its
outcome is not specified and it has no bench test.

=====================================  ==========================================================
Test                                   Stimulus and expected result
=====================================  ==========================================================
allocate into a busy sub-bank          Fill the store until every remaining offer is in one
                                       sub-bank. Keep that sub-bank's writes waiting with a
                                       gather stream to another slot of it (A0), send updates
                                       to a record there until ``commit_update_ready`` falls,
                                       then send allocates on both lanes. No record or update
                                       may be lost, and ``commit_alloc_ready`` must fall rather
                                       than overflow the queue.
stale updates return credits           Release a handle, then send QUEUE_DEPTH + 1 updates with
                                       it to its sub-bank, then one valid update to another
                                       record in the same sub-bank. Every update gets its
                                       completion, STALE_UPDATES counts QUEUE_DEPTH + 1, and a
                                       later gather returns the valid update.
A0 write wait                          In A0, gather one record of a sub-bank at the full rate
                                       and send updates to another record of that sub-bank.
                                       ``commit_update_ready`` falls once QUEUE_DEPTH updates
                                       wait and stays low while the stream lasts. When the
                                       stream stops, every update completes and a gather
                                       returns all of them. In B0 the updates keep completing
                                       during the stream.
=====================================  ==========================================================

What the models leave out
-------------------------

* More than one bank, the round-robin choice between banks, CONTROL and the
  counters. The message model has one bank, so the rule that one bank takes at
  most one commit per cycle does not arise.
* The two commit lanes as separate buffers. Updates wait in one buffer in
  transfer order, which is what the oldest-first rule makes of two lanes, and
  the lane that alternates between allocates and updates is not modelled.
* Same-cycle timing in the message model, and more than three operations in
  flight there.
* Progress beyond the absence of stuck states. A liveness check (from every
  state the queues can drain) made the message model about sixteen times
  slower, so it was dropped. Starvation is covered by the wait check of the
  pipeline model, and lost credits by the credit invariants.
* In the pipeline model: the second sub-bank and the 4-to-2 output stage
  (only one read issues per cycle), requests for two different slots in one
  cycle, the crossbar's five-cycle credit loop (its single entry can be freed
  in any cycle), and the B0 bound with a three-entry read queue.
* Resets, scan and the ring.

Results
-------

rumur 2025.02.02 on 15 cores, with the C verifiers compiled at ``-O2
-mcx16``. The whole of ``make model`` takes about five and a half minutes.
The runs that are expected to fail stop at their first counterexample, and
their state counts vary from run to run with the thread schedule.

======================================  ===========  ========  ==========================
Run                                     States       Time (s)  Result
======================================  ===========  ========  ==========================
messages                                39,546,726   65        pass
messages, allocate without credit       220          0         fails as expected
messages, stale update keeps credit     1,971        0         fails as expected
messages, generation wrap               13,801,005   17        fails as expected
pipeline, A0                            4,691,180    80        pass
pipeline, B0                            4,733,660    87        pass
pipeline, A0 write wait                 4,176,809    39        fails as expected
======================================  ===========  ========  ==========================

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -49,10 +49,11 @@
 4,096 x 8 = 32,768 cycles (29.8 us). A neighbour must therefore not present a
 handle later than 30,000 cycles (27 us) after the gather that released its
 slot, and the same bound holds from the transfer of a request or update to
-its check at the bank. A lane that loses every bank conflict, or an update
-held behind writes that A0 keeps waiting, can exceed it under a sustained
-adversarial stream. A handle checked later than that may be taken as valid
-for the slot's current record.
+its check at the bank. A lane that loses every bank conflict can exceed it
+under a sustained adversarial stream. An update cannot, because each write
+ahead of it takes its sub-bank within five cycles of reaching the head of the
+write queue (see *Revision A0 and B0 arbiters*). A handle checked later than
+that may be taken as valid for the slot's current record.
 
 Ports of hos_top
 ----------------
@@ -299,17 +300,57 @@
                                                     and updates go on
 Allocates on a full store                           wait; commit_alloc_ready falls when the
                                                     lane's allocate buffer is full
+Gathers of one record and updates of another        reads keep the SRAM until the head write
+record of one sub-bank, in every cycle              has lost three cycles in a row, and the
+                                                    write takes the fourth (see below)
+Gather of a slot with an older update still         the gather waits for that write, which
+queued                                              therefore never loses to it
+Core reset while a write waits for its sub-bank     the write is dropped with its count of
+                                                    losses; the first write after the reset
+                                                    waits three losses like any other
 =================================================  ==========================================
 
 Revision A0 and B0 arbiters
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-Each sub-bank's SRAM has one port. In revision A0 a read wins over a write,
-except that a read waits for every write to its slot that was queued before
-the read was checked. Writes that arrive later do not hold it. A0 can therefore hold a write back as long as reads keep coming, which
-holds the lane's updates back through the credits but loses nothing. In
-revision B0 a write that has lost its sub-bank three cycles in a row wins on
-the next cycle. Neither rule is visible at the ports except as latency, and
+Each sub-bank's SRAM has one port, which the head of its read queue and the
+head of its write queue share. In both revisions a read waits for every write
+to its slot that was queued before the read was checked, and writes that
+arrive later do not hold it. Otherwise a read wins over a write. Revision A0
+has no other rule, so a steady read stream can hold a write back for as long
+as it lasts. That holds the lane's updates back through the credits but
+loses nothing.
+
+In revision B0 a write that has lost its sub-bank to a read in three cycles
+in a row takes it in the next cycle, and the read waits one cycle. The count
+of losses belongs to the head write and clears whenever that write does not
+lose, so it clears when the write takes the SRAM, while the write queue is
+empty and during a core reset. A partial update then holds the sub-bank for
+its second cycle as well. Under a read in every cycle the sub-bank therefore
+settles into a fixed pattern:
+
+==============  =========================================  ======  ==================
+Head write      SRAM cycles, repeating                     Reads   Updates taken
+==============  =========================================  ======  ==================
+whole record    read, read, read, write                    3 in 4  one every 4 cycles
+partial update  read, read, read, merge read, merge write  3 in 5  one every 5 cycles
+==============  =========================================  ======  ==================
+
+The updates are taken at that rate because each one needs the write credit of
+the one before, so ``commit_update_ready`` is low in the other cycles while
+the lanes' update buffers are full. For example, with the reads of one record
+on lanes 0 to 3 and whole-record updates of other records of the sub-bank on
+both commit lanes, three of every four cycles bring a record to a group of
+lanes 0 to 3, and an update is transferred every fourth cycle.
+
+The first write meets the reads in the cycle in which a request transferred
+with it would issue. A lone update transferred in cycle 0 into an empty lane
+buffer, under a read stream to another record of its sub-bank, loses in
+cycles 6, 7 and 8 and takes the SRAM in cycle 9. The read that it displaces
+would have reached the pins in cycle 12, which is therefore the one cycle
+without a record.
+
+Neither rule is visible at the ports except as latency and backpressure, and
 both satisfy the ordering rules above.
 
 Resets
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -190,8 +190,8 @@
 candidates of three cycles in a row are 5, 6 and 7, and one refill in each
 cycle takes all three.
 
-Each sub-bank has one arbiter, because the SRAM has one port. In revision A0 a
-read wins over a write, except that a read waits for the writes to its slot
+Each sub-bank has one arbiter, because the SRAM has one port. A read wins
+over a write, except that a read waits for the writes to its slot
 that were queued before it was checked. Each read-queue entry records those
 writes as a bit per write-queue entry when it is written, and the bits clear
 as the writes issue, so later writes never hold it. A partial update takes two SRAM cycles (read,
@@ -199,6 +199,13 @@
 per bank in a cycle, because the output stage has two channels, and each read
 takes a channel with a crossbar credit when it issues.
 
+In revision B0 a write also wins once it has lost three cycles in a row. The
+arbiter counts the head write's losses in two bits (``wait_count``) and
+clears the count in any cycle in which the write does not lose. At three it
+withdraws ``read_request`` for one cycle, so the issue logic grants that
+sub-bank no read and the write starts. The change adds eight flops per bank
+and one gate to the path from the read queue to the issue logic.
+
 Crossbar
 ~~~~~~~~
 
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -24,8 +24,9 @@
 that the ring node passes every other packet unchanged (``ring_pass_through``),
 and the ring registers against the model after each step.
 
-The bench has eleven runs, each named by its plusargs (``test=random`` runs
-with two seeds). A directed step prints ``RESULT name: ...`` and fails the run
+The bench has twelve runs, each named by its plusargs (``test=random`` runs
+with two seeds). This copy of the bench is revision B0's and takes B0 unless
+``+revision=A0`` is given. A directed step prints ``RESULT name: ...`` and fails the run
 on any miss.
 
 =========================  ================================================================  ==================================
@@ -72,6 +73,11 @@
                            and unused addresses, packets for other nodes
 ``test=random +seed=N``    four rounds of mixed traffic with stale handles, each with its    (model checks only)
                            own mix and number of live records, with seeds 1 and 2
+``test=arbiter``           the B0 arbiter of every sub-bank under a read stream and          ``arbiter_pattern``,
+                           updates of other records of it, against the port model's          ``arbiter_lone_write``,
+                           period, with the update rate and backpressure that follow, a      ``arbiter_reset_in_wait``
+                           lone update against the model, and core resets at every
+                           point of a write's wait
 =========================  ================================================================  ==================================
 
 The release pairs of ``test=workload`` start from 900 allocates after the core
@@ -349,9 +355,15 @@
   free it accepts every allowed outcome and cannot show that a particular
   one occurs. Latency is bounded only without contention
   (``lone_gather_latency``, the workload figure).
-* Revision B0 is not run. The bench takes ``+revision=B0``, but no run in the
-  list uses it, and ``read_behind_held_write`` relies on A0 holding writes
-  back.
+* ``read_behind_held_write`` was written for A0 holding writes back. Under
+  B0 the writes get one cycle in four, so the test no longer holds a write
+  back for long.
+* ``test=arbiter`` sees the arbiter only through the read stream's records
+  and the commit transfers. A reset in the middle of a write's wait is
+  checked against the same sequence after a reset from idle, because the
+  count itself is not visible. The sequence relies on the first allocate
+  after a reset taking the same slot every time, and the run fails if it
+  does not.
 * The bench sees only ports. ``crossbar_pressure`` fills the crossbar's
   channel buffers with random traffic. A temporary probe showed every channel
   holding five records without a pop 10 to 21 times in one run with the

Hit-object store: interface specification
==========================================

The hit-object store keeps the committed hit records of one streaming
multiprocessor as opaque 256-bit objects, one per handle, so that they survive
shader execution reordering and can be gathered to new lanes. This document
says what is seen at every port and ring register of ``hos_top``, and at the
ports of the two hardened partitions, closely enough to verify the design from
it. Cycle numbers count rising edges of ``clk`` unless the ring is named.

Records and handles
-------------------

A record is eight 32-bit words. The store never interprets a field.

=====  ========  ===================================================
Word   Bits      Field
=====  ========  ===================================================
0      31:0      instance index
1      63:32     geometry index
2      95:64     primitive index
3      127:96    barycentric u (fp32)
4      159:128   barycentric v (fp32)
5      191:160   hit distance (fp32)
6      223:192   shader record index
7      255:224   hit kind in 231:224, the rest reserved and kept as written
=====  ========  ===================================================

A handle is 22 bits.

============  ============================
Handle bits   Field
============  ============================
21:20         bank
19:18         sub-bank (one SRAM)
17:12         row
11:0          generation
============  ============================

Bits 19:12 together are the slot within a bank. The store has 1,024 slots, and
each has a state (free or allocated) and a 12-bit generation. After reset every
slot is free with generation 0. A handle is *valid* when its slot is allocated
and its generation equals the slot's; otherwise it is *stale*.

The generation was widened from the six bits of the first plan because six bits
wrap after about 64 reuses of one slot, under a microsecond at full rate. The
fastest reuse of one slot (allocate, response, gather with release, offer
again) takes at least 8 cycles, so a generation repeats after at least
4,096 x 8 = 32,768 cycles (29.8 us). A neighbour must therefore not present a
handle later than 30,000 cycles (27 us) after the gather that released its
slot, and the same bound holds from the transfer of a request or update to
its check at the bank. A lane that loses every bank conflict, or an update
held behind writes that A0 keeps waiting, can exceed it under a sustained
adversarial stream. A handle checked later than that may be taken as valid
for the slot's current record.

Ports of hos_top
----------------

Multi-lane ports are packed vectors with lane 0 in the low bits. All ports
except the ring and test ports are in the ``clk`` domain.

Commit, from the traversal unit (two lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ====  ==============================================
Port                     Dir    Bits  Meaning
=======================  =====  ====  ==============================================
commit_valid             in     2     a commit is presented on the lane
commit_update            in     2     1: update of an existing record; 0: allocate
commit_handle            in     44    22 per lane; the record to update (updates only)
commit_mask              in     16    8 per lane; words to write (updates only)
commit_data              in     512   256 per lane; record or update words
commit_alloc_ready       out    2     the lane takes an allocate in this cycle
commit_update_ready      out    2     the lane takes an update in this cycle
commit_resp_valid        out    2     a response is on the lane
commit_resp_update       out    2     1: completion of an update; 0: handle of an allocate
commit_resp_handle       out    44    22 per lane
=======================  =====  ====  ==============================================

An allocate is *transferred* on lane i in a cycle with ``commit_valid[i]``,
``!commit_update[i]`` and ``commit_alloc_ready[i]`` all 1. An update is
transferred in a cycle with ``commit_valid[i]``, ``commit_update[i]`` and
``commit_update_ready[i]`` all 1. In any other cycle nothing is taken, and the
traversal unit may change or withdraw what it presents. Both readies are
registers and never depend on the inputs of the same cycle.

Allocates and updates wait in separate two-entry buffers on each lane, so a
full store, which holds allocates back, never stops updates. An allocate
ignores ``commit_handle`` and ``commit_mask`` and writes the whole record. An
update writes the words whose mask bit is 1 (bit w for word w). An update with
a zero mask changes nothing but is otherwise handled like any other.

Every transferred commit gets exactly one response on its own lane. For an
allocate, ``commit_resp_update`` is 0 and ``commit_resp_handle`` is the new
record's handle. For an update, ``commit_resp_update`` is 1 and the handle is
the update's own. Allocate responses come in the order of the lane's
allocates, and update completions in the order of the lane's updates. The two
kinds may interleave in any order. The traversal unit cannot hold responses
back. A stale update gets its completion like any other, and the store then
drops it at the bank and counts it (STALE_UPDATES).

While ``commit_resp_valid[i]`` is 0, the lane's ``commit_resp_update`` and
``commit_resp_handle`` keep the values of its last response (zero after
reset). A lane sends at most one commit onward per cycle, so there is at most
one response per lane per cycle. The response appears two cycles after the commit
leaves its buffer. A commit leaves its buffer when:

* an update has a write-queue credit for its sub-bank, no older update of
  either lane is still waiting, and its bank takes no other commit in that
  cycle;
* an allocate finds an offer (a free slot) in a bank that is enabled in
  CONTROL, takes no other commit in that cycle, and has a write-queue credit
  for the offer's sub-bank, which the allocate spends. Banks are tried
  round-robin.

An update wins its bank over an allocate of the other lane, so while one bank
is enabled, a steady stream of updates to it holds the other lane's allocates
back.

When a lane has both an allocate and an update that could leave, the lane
alternates between the two kinds over such cycles, not over the commits that
leave. The turn passes in every cycle in which the lane's update has a
write-queue credit for its sub-bank with at most one older update waiting and
its allocate finds an offer in an enabled bank with a write-queue credit for
the offer's sub-bank, whichever kind, if either, then leaves.

Gather requests, from the sort unit (eight lanes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ====  ==================================================
Port           Dir    Bits  Meaning
=============  =====  ====  ==================================================
sort_valid     in     8     a request is presented on the lane
sort_handle    in     176   22 per lane
sort_lane      in     16    2 per lane; lane within the register-file group
sort_tag       in     32    4 per lane; returned with the record
sort_release   in     8     free the slot once read
sort_ready     out    8     the lane takes a request in this cycle
=============  =====  ====  ==================================================

A request is transferred on lane i in a cycle with ``sort_valid[i]`` and
``sort_ready[i]`` both 1. ``sort_ready`` is a register. Each lane has a
two-entry buffer, and requests of one lane leave it in order. Sort lane i
always feeds register-file lane group i. The front end sends each bank at
most two requests per cycle, lower lanes first, each with a read-queue credit
for its sub-bank. A lane without a credit takes neither place. A lane whose
head request cannot leave keeps it and lowers ``sort_ready`` once its buffer
is full. Lower lanes win every conflict, so a lane can wait while lower lanes
keep hitting the same bank.

Gather responses, to the register file (eight lane groups)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  ====  ==================================================
Port           Dir    Bits  Meaning
=============  =====  ====  ==================================================
gather_valid   out    8     a record is delivered to the group
gather_stale   out    8     the request's handle was stale
gather_lane    out    16    2 per group; the request's sort_lane
gather_tag     out    32    4 per group; the request's sort_tag
gather_data    out    2048  256 per group; the record, or zero when stale
=============  =====  ====  ==================================================

Every transferred request gets exactly one response on the group of its sort
lane, with its lane and tag. The register file cannot hold responses back.
Responses of different requests may come in any order, even within one lane.
A stale request returns ``gather_stale`` = 1 and zero data, and does not
release anything. While ``gather_valid[g]`` is 0, the group's other outputs
keep the values of its last record (all zero after reset).

Without contention (at most two requests a bank in a cycle, each for a
sub-bank and lane group of its own, and no write taking its sub-bank), a
request transferred in cycle 0 gives ``gather_valid`` in cycle 9. The bound
is 10 cycles.

Ring, to the register ring (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ====  ==========================================
Port              Dir    Bits  Meaning
================  =====  ====  ==========================================
ring_in_valid     in     1     a packet is on the ring input
ring_in_write     in     1     1: write; 0: read
ring_in_resp      in     1     1: response; 0: request
ring_in_node      in     8     node that the packet is for
ring_in_addr      in     4     register address
ring_in_data      in     32    write data, or read data in a response
ring_out_*        out    47    the same fields, toward the next node
ring_node_id      in     8     this node's number (static)
================  =====  ====  ==========================================

The node registers every packet and sends it on one ``ring_clk`` cycle later.
A request (``valid`` 1, ``resp`` 0) whose node equals ``ring_node_id`` is
answered in place: it leaves with ``resp`` 1, the same node, address and
write flag, and ``data`` set to the register's value after the access. A
refused or ignored write therefore returns the unchanged value. All other
packets pass unchanged, and a cycle without a packet gives ``ring_out_valid``
0. The other fields are registered every cycle, valid or not, so outside a
ring reset every ``ring_out_*`` field equals the ``ring_in_*`` field of the
cycle before, except in the answer to a request for this node.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

===========  =====  ====  ============================================================
Port         Dir    Bits  Meaning
===========  =====  ====  ============================================================
clk          in     1     core clock, 909 ps
rst_n        in     1     core reset, asynchronous, active low
ring_clk     in     1     ring clock, 5 ns, asynchronous to clk
ring_rst_n   in     1     ring reset, asynchronous, active low
scan_clk     in     1     scan shift clock, 10 ns
test_mode    in     1     1 selects scan_clk for both domains
scan_en      in     1     1 shifts the scan chains
scan_in      in     N     one bit per chain
scan_out     out    N     one bit per chain
===========  =====  ====  ============================================================

In the functional mode ``test_mode`` and ``scan_en`` are 0. The number of
chains N is set by the scan insertion and given in the plan.

Ring registers
--------------

=======  ==============  ======  ==================================================
Address  Name            Access  Meaning
=======  ==============  ======  ==================================================
0        CONTROL         RW      bit 0: count enable (reset 1); bits 7:4: bank
                                 allocate enable, one bit per bank (reset 4'hF);
                                 other bits read 0
1        ALLOCATES       RO      allocates transferred
2        UPDATES         RO      updates transferred
3        GATHERS         RO      gather requests transferred
4        STALE_GATHERS   RO      gather responses with gather_stale
5        STALE_UPDATES   RO      updates dropped at a bank as stale
6-15     (none)          RO      read 0; writes are ignored
=======  ==============  ======  ==================================================

The counters are 32 bits, wrap, count only while CONTROL bit 0 is 1 in the
core domain, and are cleared by the core reset. The core refreshes a snapshot
of them continuously, and a read returns the counts as they stood at most
16 ``ring_clk`` cycles before it. A write to CONTROL is seen in the core
within 8 ``ring_clk`` cycles. While no bank is enabled, allocates wait in
their buffers.

Ordering
--------

* An update is *complete* when its completion appears on
  ``commit_resp_valid``. Every gather transferred in that cycle or later
  returns the record with the update applied. A gather transferred earlier
  may or may not include it.
* An allocate's record is in place by the cycle in which its handle appears,
  so a gather with that handle, transferred in any later cycle, returns it.
* Updates are applied in the order in which they were transferred, across
  both lanes, with lane 0 first when both lanes transfer in one cycle.
* A record is written whole, so a gather never returns a mix of two updates:
  it returns the record after some prefix of the updates, in transfer order.
* Gather requests that reach one bank in one cycle are checked in lane order,
  and before the commit of that cycle. A gather with release makes every later
  check of the old handle stale; a gather of the same handle checked before it
  (a lower lane in the same cycle, or an earlier cycle) still returns the
  record.
* An update whose handle is stale when it reaches the bank is dropped. An
  update that completed before a gather with release was transferred is
  applied before the slot is freed.
* Responses to the register file come in any order; lane and tag name each
  one.

Cases where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================  ==========================================
Case                                               Outcome
=================================================  ==========================================
Two lanes gather one handle in one cycle            both return the record
Two lanes release one handle                        the request checked first releases and
                                                    returns the record; the other is stale
Gather and gather with release of one handle        the gather returns the record if it is
                                                    checked first, else it is stale
Requests of two lanes for one bank, transferred     checked in the same cycle, lower lane first,
in one cycle into empty lane buffers                if the bank's two channels are free
Gather transferred after an update's completion     includes the update
Gather transferred before an update's completion    may or may not include it (order free)
Update to a handle after its release was            the update is dropped as stale and counted
transferred and has reached the bank
Update and release of one handle, release first     the update is stale if the release reaches
at the ports                                        the bank first, else applied; order free
                                                    until the update's completion is seen
Allocate that reuses a freed slot                   gets generation old + 1; any request with
                                                    the old handle is stale
Both lanes update one bank in one cycle             both are applied, lane 0 first
Both lanes update one slot                          applied in transfer order, lane 0 first in a
                                                    tie
All eight lanes gather one sub-bank                 all are answered; lower lanes are sent first,
                                                    two per cycle
Allocates with one free slot left                   one gets it; the other waits for an offer,
                                                    and updates go on
Allocates on a full store                           wait; commit_alloc_ready falls when the
                                                    lane's allocate buffer is full
=================================================  ==========================================

Revision A0 and B0 arbiters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sub-bank's SRAM has one port. In revision A0 a read wins over a write,
except that a read waits for every write to its slot that was queued before
the read was checked. Writes that arrive later do not hold it. A0 can therefore hold a write back as long as reads keep coming, which
holds the lane's updates back through the credits but loses nothing. In
revision B0 a write that has lost its sub-bank three cycles in a row wins on
the next cycle. Neither rule is visible at the ports except as latency, and
both satisfy the ordering rules above.

Resets
------

``rst_n`` must be held low for at least 16 ``clk`` cycles and 4 ``ring_clk``
cycles. ``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles.
Both resets reach the ring domain through two-stage synchronizers, so each
takes effect there, and ends there, two or three ``ring_clk`` edges after its
pin changes.

Core reset alone (``rst_n``)
  Every slot becomes free with generation 0, requests and commits in flight
  are dropped without a response, and the counters are cleared. From the
  sixth ``clk`` edge after ``rst_n`` falls, while the reset lasts and until it
  has reached every partition, ``commit_alloc_ready``, ``commit_update_ready``
  and ``sort_ready`` are 0, and ``gather_valid`` and ``commit_resp_valid`` are
  0. A commit or request transferred before then is handled or dropped
  without a response. The readies rise within 12 ``clk`` cycles of ``rst_n``
  rising, and a commit or request transferred in the first cycle of ready is
  handled normally. The ring keeps running: CONTROL returns to its reset
  value, writes to CONTROL are refused while the core reset is active in the
  ring domain, and the status registers read 0 from then until a fresh
  snapshot is taken once the reset ends.

Ring reset alone (``ring_rst_n``)
  The ring node empties its pipeline, sends no packets and drops every packet
  that arrives while the reset lasts. CONTROL keeps its value in both domains,
  so core traffic goes on with the last control value, and a read after the
  reset returns it. The first packet that arrives in the first ``ring_clk``
  cycle after the synchronized reset ends is handled.

Test
----

``test_mode`` = 1 selects ``scan_clk`` for both domains. With ``scan_en`` = 1
every flop shifts from its chain's ``scan_in`` bit to its ``scan_out`` bit.
Functional behaviour is specified only with both at 0.

Partition ports
---------------

Every partition port is registered inside the partition, and every top port
that drives a partition comes from a register. A partition port therefore has
no logic between its pin and a flop on either side, with one exception: the
crossbar's ``in_valid`` and ``in_group`` also feed its head-request registers
through a few gates, so that a record can be switched in the cycle after it
arrives.

hos_bank (placed four times)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ====  ====================================================
Port                  Dir    Bits  Meaning
====================  =====  ====  ====================================================
clk                   in     1     core clock
rst                   in     1     synchronous reset, active high, from the top
scan_en               in     1     scan shift enable, also the clock gates' test enable
scan_in               in     C     one per chain
scan_out              out    C
commit_valid          in     1     a commit for this bank
commit_alloc          in     1     1: allocate into an offered slot; 0: update
commit_slot           in     8     sub-bank and row
commit_generation     in     12    the handle's generation (checked for updates)
commit_mask           in     8     word mask (all ones for an allocate)
commit_data           in     256
offer_valid           out    3     three different free slots, possibly in one sub-bank
offer_slot            out    24    8 per offer
offer_generation      out    36    12 per offer
write_credit          out    4     one pulse per write-queue entry that leaves, per sub-bank
request_valid         in     2     two request channels
request_slot          in     16
request_generation    in     24
request_release       in     2
request_group         in     6     3 per channel: the sort lane, which is the group
request_lane          in     4
request_tag           in     8
read_credit           out    4     one pulse per freed read-queue entry, per sub-bank
channel_valid         out    2     two output channels to the crossbar
channel_stale         out    2
channel_group         out    6
channel_lane          out    4
channel_tag           out    8
channel_data          out    512
channel_credit        in     2     one pulse per entry freed in the crossbar buffer
stale_update          out    1     one pulse per update dropped as stale
====================  =====  ====  ====================================================

A stale update takes a write-queue entry with a drop mark and leaves it
without an SRAM write, so every spent write credit comes back. Request channel
0 always carries the lower sort lane of the two. The front end sends an
allocate only into a slot that the bank offered. An offer named by an allocate
in the bank's port register in cycle t is invalid in the offer register from
cycle t+1, and the bank refills one invalid offer per cycle. No two valid
offers name the same slot, but any two or all three may lie in one sub-bank.
A refill takes a sub-bank that holds no valid offer if one has a free row
ready, and otherwise one that holds an offer. With free rows in only two
sub-banks, the refills therefore put two offers into one of them, and with
free rows in one sub-bank, all three. The front end blocks an offer that it has
used for three cycles, after which its copy shows the offer invalid or
refilled. The bank accepts a commit and two requests every cycle; the front
end's credits keep the queues from overflowing. The crossbar's credits (five
per channel) keep its buffers from overflowing.

hos_xbar
~~~~~~~~

=============  =====  ====  =================================================
Port           Dir    Bits  Meaning
=============  =====  ====  =================================================
clk            in     1     core clock
rst            in     1     synchronous reset, active high, from the top
scan_en        in     1
scan_in        in     C
scan_out       out    C
in_valid       in     8     channel c is bank c/2, bank channel c%2
in_stale       in     8
in_group       in     24
in_lane        in     16
in_tag         in     32
in_data        in     2048
in_credit      out    8     one pulse per entry that leaves channel c's buffer
gather_valid   out    8     drive the top ports of the same names
gather_stale   out    8
gather_lane    out    16
gather_tag     out    32
gather_data    out    2048
=============  =====  ====  =================================================

Each cycle the allocator gives each lane group to at most one channel head,
with rotating priority, and the switched record is registered in the group's
output register.

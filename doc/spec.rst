Hit-object store: design specification
=======================================

The hit-object store (HOS) holds the committed hit records of one streaming
multiprocessor while shader execution reordering moves rays between lanes. The
traversal unit commits a record and gets a handle back; the sort unit later
sends the handle, and the record comes out at the register-file lane group
that the sort unit chose. Every streaming multiprocessor of the chip (144 of
them) has one store. The block runs at 1.1 GHz in ASAP7.

What is seen at the ports and ring registers, and every ordering rule, is
specified in the *Hit-object store: interface specification*. This
document describes how the design meets it: the levels, the pipeline, the
clocks and resets, the floorplan and the budgets.

Levels
------

===========  ==========  ======  =================  =====================================================
Level        Module      Placed  Cells (plan)       Contents
===========  ==========  ======  =================  =====================================================
top          hos_top     1       9,000 own          commit front end, gather front end, ring node, clock
                                                    muxes, reset synchronizers, status counters
bank         hos_bank    4       21,000 each        four 64x256 SRAMs, read and write queue per sub-bank,
                                                    four arbiters, free-slot bitmap and offers, generation
                                                    tags, read-modify-write, 4-to-2 output stage
crossbar     hos_xbar    1       28,000             five-entry buffer per bank channel, single-cycle
                                                    allocator, 8x8 switch, output registers
===========  ==========  ======  =================  =====================================================

The bank and the crossbar are hardened partitions with their own layouts,
timing views and sign-off. The top places them as macros and routes over
them. The cell counts measured at synthesis are in the README and in the run
records.

Sizes
~~~~~

========================  =====  ==============================================
Constant (``hos_pkg``)    Value  Meaning
========================  =====  ==============================================
GEN_BITS                  12     generation bits per slot and handle
HANDLE_BITS               22     bank 2, sub-bank 2, row 6, generation 12
QUEUE_DEPTH               4      write queue entries per sub-bank
READ_QUEUE_DEPTH          8      read queue entries per sub-bank
OFFERS                    3      free slots offered by each bank
XBAR_BUFFER_DEPTH         5      entries per bank channel in the crossbar
BANK_SCAN_CHAINS          6      scan chains of each bank
XBAR_SCAN_CHAINS          7      scan chains of the crossbar
TOP_OWN_SCAN_CHAINS       3      scan chains of the top's own flops
========================  =====  ==============================================

QUEUE_DEPTH may be set from 4 to 12. It moves the bank's size more than any
other constant, because the write queues (QUEUE_DEPTH entries of about 272
bits in each of four sub-banks) are most of the bank's flops. The first
synthesis put the bank at 39,200 cells at depth 4, 42,500 at 6 and 47,800 at
8, so depth 4 is nearest the planned size.

The read queues have a depth of their own, because a read-queue entry is only
about 40 bits and its credit loop sets the rate. A credit spent by the front
end in cycle 1 comes back to it in cycle 7 (dispatch register, bank port,
lookup, check, issue, credit register, front end's copy), so a sub-bank that
is read in every cycle needs at least six entries. The bench's warp stream on
fixed sub-banks lost one cycle in three at four entries. We use eight rather
than six because binary pointers leave no unreachable pointer values, without
which the equivalence proof of the bank did not close.

Commit path
-----------

Each commit lane has two two-entry skid buffers, one for allocates and one for
updates, so that their readies (``commit_alloc_ready``,
``commit_update_ready``) are registers. A ready that depended on the commit of
the same cycle would leave 909 - 455 - 410 - 30 = 14 ps for the logic. Keeping
the two kinds apart also means that allocates held back by a full store never
block an update.

The front end keeps a credit for each entry of each sub-bank's write queue (16
counters) and spends one on every commit that leaves a buffer. The bank
returns one credit for every entry that leaves its write queue, whether the
write was issued to the SRAM or dropped as stale.

Each bank offers three free slots, each with its current generation. An
allocate takes an offer from the next enabled bank in round-robin order whose
offer has a write credit, and the handle is formed from the bank number, the
offered slot and its generation. The refill loop is five cycles:

====  ==================================================================
Edge  Event (allocate leaves its buffer in cycle L)
====  ==================================================================
L+1   top dispatch register drives the bank's commit port
L+2   bank port register; slot marked allocated, used offer cleared
L+3   used offer invalid in the bank's offer register; refill chosen
L+4   refilled offer in the bank's offer register, and the used offer
      invalid in the front end's copy
L+5   refilled offer in the front end's copy, usable again
====  ==================================================================

The front end blocks a used offer in cycles L+1 to L+3. From L+4 it reads the
offer from its copy again, and an invalid offer is not used. The bank refills
at most one offer per cycle, the lowest-numbered invalid one, and starts the
refill from registers only: the offer registers and the candidates. It
prefers a sub-bank that no valid offer holds, trying the sub-banks after the
offer's last one first, and takes a sub-bank that already holds an offer when
no other has a candidate. One sub-bank can refill an offer in every cycle (see
Bank below), so one bank takes up to three allocates in five cycles wherever
its free slots lie, and twelve offers give 2.4 allocates per cycle against the
two required. For example, when the sort unit frees slots only in sub-bank 0
of every bank, each bank fills its three offers from that sub-bank and still
takes its share of two allocates per cycle. A sub-bank has a candidate in
every cycle while at least three of its free rows are held by no offer, so a
bank falls below this rate only when it is nearly full.
After a reset the three offers of a bank appear one per cycle, on the fourth,
fifth and sixth cycle after the bank's reset input falls.

The refill is kept out of the cycle in which the used offer is matched,
because the two together missed the clock by 96 ps after placement.

Updates are sent in transfer order across both lanes, so a younger update
waits while an older one waits for its credit. At most one commit goes to a
bank per cycle and at most one leaves each lane per cycle. The handle or
update completion is on the response port in cycle L+2.

Gather path
-----------

==========  ======  =================================================================
Edge        Level   Stage
==========  ======  =================================================================
1           top     request captured in the lane's skid register
2           top     dispatch register (bank, channel and credit chosen in cycle 1)
3           bank    request port register
4           bank    slot table read in cycle 3 and registered with the request
5           bank    generation checked in cycle 4, entry written to the read queue
6           bank    arbiter issues the read, SRAM captures the address
7           bank    SRAM data through the 4-to-2 stage into the channel register
8           xbar    record captured in the channel's input buffer
9           xbar    allocated and switched into the lane group's output register
==========  ======  =================================================================

A request transferred in cycle 0 gives its record at the pins in cycle 9,
against the bound of 10. The dispatch register at edge 2 was added to the
plan's pipeline so that the top's eight-lane selection and the wire to the
bank do not share one cycle. The table read at edge 4 was added after the
first synthesis, because the 256-entry lookup, the compare and the stale
forwarding did not fit in one cycle. One cycle stays in reserve.

The commit of an allocate reaches its bank at edge L+2, and the earliest
gather of the returned handle is transferred in cycle L+2, reads the table in
cycle L+5 and is checked in cycle L+6, so a fresh handle never overtakes its
record. Commits pass through the table-read stage together with the requests,
so the same margin makes a completed update visible to every gather
transferred from the cycle of its completion on.

Bank
~~~~

The bank reads the slot table for both requests and for the commit in the
cycle in which they arrive at the port registers, and registers the state
and generation of the addressed row in each of the four sub-banks. Each port
has its own copies of the row register, one per sub-bank, so that no select
drives more than 64 entries. In the next cycle the bank checks the handles in
the order channel 0, channel 1, commit. A release advances the slot's
generation at the check, and any later use of the old handle in the same
cycle (channel 1 or the commit) is stale. The slot rejoins the free pool when
its read has been issued to the SRAM. A stale request continues with a stale
mark and all-zero data, so that every request gets exactly one response.

The new generation is written into the table one cycle after the check, so
the registered table read misses the releases checked in the two cycles
before. The check treats a handle whose slot was released in those two cycles
as stale. This is exact, because the next generation of a slot is handed out
only after the slot has been freed and offered again, which takes several
cycles more. For example, a release on channel 0 checked in cycle 4 and a
gather of the same handle in the port register in cycle 4 (checked in cycle
5) or cycle 5 (checked in cycle 6) both return stale, although neither table
read saw the new generation.

Allocates still set the slot's state in the port-register cycle, so the
allocated bit is set at the same edge at which the used offer turns invalid,
and the candidate search never sees the slot free. Each sub-bank's candidate
is searched in two cycles ahead of the refill, first within each block of
eight rows and then across the blocks. Besides the rows of valid offers, the
search therefore leaves out the sub-bank's two candidates that are already on
their way: the registered one, which a refill can take in the same cycle, and
the one that the second search cycle is forming. A candidate never names an
offer made in the two cycles before, and a sub-bank can be refilled in every
cycle. A candidate that no refill takes is left out of one search only. For
example, with rows 5, 6 and 7 free in a sub-bank that no offer holds, the
candidates of three cycles in a row are 5, 6 and 7, and one refill in each
cycle takes all three.

Each sub-bank has one arbiter, because the SRAM has one port. In revision A0 a
read wins over a write, except that a read waits for the writes to its slot
that were queued before it was checked. Each read-queue entry records those
writes as a bit per write-queue entry when it is written, and the bits clear
as the writes issue, so later writes never hold it. A partial update takes two SRAM cycles (read,
then merge and write) and holds its sub-bank for both. At most two reads issue
per bank in a cycle, because the output stage has two channels, and each read
takes a channel with a crossbar credit when it issues.

Crossbar
~~~~~~~~

Each bank channel has a five-entry input buffer. The credit loop is five
cycles: read issue (edge 6), channel register (7), buffer (8), grant (9), and
the credit in the bank's port register (10) before the next issue. The
table-read stage sits before the read queue and is not part of this loop, so
the loop and the buffer depth are unchanged by it. Four entries
would give 6.4 records per cycle. Each cycle the allocator gives each lane
group to at most one channel head, with rotating priority per group, and the
switched record is registered at the group's output.

The allocator starts from flops. Each buffer keeps its head's group request as
an eight-bit one-hot register (``head_request_q``, zero when the buffer is
empty), which is worked out a cycle ahead from the entries, the read pointer,
the arriving record and the pop. The payload mux reads the entries through its
own copy of the read pointer (``payload_pointer_q``). The allocator is built
twice, as ``u_allocator_west`` and ``u_allocator_east``, with the same inputs
and reset, so their priority state and grants are always equal. The west copy
selects data bits 0 to 127 of every group together with valid, stale, lane and
tag, and the east copy selects bits 128 to 255, so each grant spans only half
of the width. The head register is correct only while the bank keeps to its
credits, which it must do anyway. Note that ``in_valid`` and ``in_group`` reach
the head register through about five gates, so these two ports are the
exception to the rule that a partition port meets a flop directly.

Clocks, resets and modes
------------------------

==========  ========  ==========  ===================================
Clock       Port      Period      Registers
==========  ========  ==========  ===================================
clk         clk       909 ps      core, every partition
ring_clk    ring_clk  5.0 ns      ring node
scan_clk    scan_clk  10.0 ns     every flop, in shift mode
==========  ========  ==========  ===================================

The clocks are asynchronous to each other. Two clock-mux wrappers at the top
select ``scan_clk`` for both domains when ``test_mode`` is 1. Mode ``func``
has ``test_mode`` and ``scan_en`` at 0, and mode ``shift`` has both at 1.
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% on-chip variation.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

The top feeds the partitions from one trunk that rises from the clock root
to the channel over the strip and runs along it both ways, a BUFx12f every
40 um, each partition on its nearest node. Every partition's feed is then
trimmed to the top's mean (delay buffers one at a time, the last one sized
to the nearest match, and a second pass once the buffers are legalized),
and the top's own tree takes the delay that the partitions' trees (about
320 ps at SS) need, at its root. That root delay is of low-threshold cells:
the partitions' feeds and trees carry more wire than the top's own tree and
slow less from FF to SS, and regular-threshold delay there left the
partitions up to 23 ps late at FF once they were matched at SS (record "Top
clocks at both corners"). Those trims work on placement estimates. On the
routed top the post-route ECO measures each partition's registers against
the top's mean at SS and FF on the extracted wires: its pin's arrival, plus
its own registers' mean at the slew that the top gives that pin, read from a
table of the partition's mean for each slew at its clock port. It then
changes the sizes and thresholds of the delay buffers on each partition's
feed until the partition lies within 2 ps at both corners or no change
brings it nearer (record "Top post-route ECO: clock match on extracted
wires, a thin shift-mode hold, a slew", and record "Flat timing: the
partitions' clocks matched as the top drives them"). The banks come within
6 ps; the crossbar, with two buffers on its feed, stays about 9 ps early at
FF. Flat timing, which counts the ports from the mean of every register,
the partitions' included, depends on this match. The ring tree is
delayed to the core's mean in the same cells, so that both carry scan_clk
alike in the shift mode. The 5% derates cost each kind of crossing this
much of its slack at SS (record "Top clocks"; not measured again since the
root delay changed threshold):

=======================  =================  =====
Crossing                 First full pass    Now
=======================  =================  =====
bank 3 to crossbar       78 ps              66 ps
bank 0 to crossbar       61 ps              29 ps
front end to a bank      63 to 70 ps        72 to 74 ps
a bank to front end      76 ps              88 ps
crossbar to gather pins  76 ps              90 ps
=======================  =================  =====

Crossings whose clocks share the trunk cost less; those between the top's
own registers and a partition cost more, because their clocks part at the
root, ahead of the top's delay.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. ASAP7's scan
flops have no asynchronous reset, so both are synchronized at the top into
synchronous resets, and the core reset is pipelined by one register into each
partition, which registers it again at its port.

The ring node keeps its registers in the ring domain. The status snapshot
crosses to it, and the control value crosses to the core, each as held data
behind a toggle synchronizer. Both ends of each crossing must restart
together, so the ring-side control register, the toggles and the status
shadow are reset by the core reset synchronized into the ring domain, not by
``ring_rst_n``. The interface specification gives what each reset alone does.

Clock gates (a wrapper on ICGx1_ASAP7_75t_R, with ``scan_en`` as test enable)
gate the write-queue entries, the bank's commit data in the check stage, the
channel and output registers, and the crossbar buffers.

Scan is full. Flops are swapped for their scan twins after the floorplan and
stitched by location after a first global placement, in chains of at most
about 2,000 flops, balanced within a level, with no chain ending on a
synchronizer's first stage. Partition scan ports are declared in the RTL. The
top's ``scan_in`` and ``scan_out`` pins sit on the north edge.

Port budgets
------------

=================  ============================================  ==================
Interface          Ports                                         Budget (func)
=================  ============================================  ==================
commit             commit_* from and to the traversal unit       in 455, out 410 ps
gather request     sort_*                                        in 365, out 365 ps
gather response    gather_* to the register file                 out 320 ps
ring               ring_*                                        45% of 5 ns
scan               scan_in, scan_out (shift)                     40% of 10 ns
=================  ============================================  ==================

Drivers are BUFx4_ASAP7_75t_R and loads 5 fF. Every partition port is
registered on both sides, and each partition is closed with 70% of the period
outside its ports (636 ps), which leaves 273 ps inside. Two kinds of port
differ. A channel from a bank to the crossbar is split so that the three
shares add up to the period less the uncertainty: 160 ps in the bank (its
channel register reaches the pin in about 140 ps at SS), 300 ps in the
crossbar (about 160 ps from the pin to the five buffer entries, plus the hold
delay ahead of them and the early clock of the first entry), and 419 ps for
the top wire. The crossbar's gather outputs take 55% outside (500 ps), since
their top wire to the gather ports is a few microns long. Every partition
input also carries its least delay outside, for hold: the driving register's
clock-to-output at FF and its port buffer, less 20 ps of clock mismatch, which
is 23 ps from a partition and 4 ps from a top register. The partition budget
file lists every crossing with its shares.

Floorplan
---------

The top outline is a rectangle of 2.09:1 (the plan asks for about 2.2:1). The
four banks stand in a row along the north edge, west to east. The crossbar
sits in the south-west corner under the lane-group pins, and the top's own
logic and the channel corridor fill the south strip east of it, over the
commit and sort pins. Every plain channel, between banks and between the bank
row and the strip, is at most 12 um wide.

The south edge carries lane groups 0 to 7 from the west corner, each group's
bits contiguous with the least significant bit first, then the commit and
sort buses. The north edge carries the ring, clock, reset, test and scan pins.
The pin-order file gives the exact order. Every top port meets a buffer of
the top's own. The gather ports' buffers stand in eight rows under the
crossbar, which is raised 4.368 um above the core's lower edge for them (the
eight rows take 2.16 um of it, and the rest puts the crossbar on the 0.192 um
grid of its pins).

Each bank places its SRAMs in two columns of two that face a central channel,
with the west column mirrored so that every pin side faces inward. The 4-to-2
mux, the read-modify-write merge and the SRAM address logic sit in that
channel, and each write queue sits beside the SRAM that it feeds. Tag state
sits in the north rows, and the channel registers along the south edge,
under the channel, toward the crossbar.

Channel transport
~~~~~~~~~~~~~~~~~

A bank's two output channels (534 wires, and two credits back) leave its south edge
under its central channel, bit by bit. Each channel pair enters the crossbar
where its wires arrive, in the bank's own pin order:

- Bank 0 lies over the crossbar, so its channels enter the crossbar's north
  edge straight under the bank's pins, each wire a single vertical segment
  across the 12 um channel.
- Banks 1 to 3 send their channels down into the strip and west along it to
  the crossbar's east edge, on M4 and M6. Bank 3 takes the top third of that
  edge, bank 2 the middle and bank 1 the lowest third, so that the longest
  runs need the shortest drops. No channel net crosses a bank or a channel
  between banks.
- The corridor's repeaters (BUFx12f) are placed by script every 100 um along
  each net's path and stay fixed, shifted by up to 6 um between neighbours so
  that they don't pile up in one column. The first layouts of this plan
  placed 2,631 of them on the 1,608 nets (1,602 channel wires and six
  credits). BUFx4f every 80 um took 75 to 100 ps a stage, which is why the
  larger buffer is used.

At its densest, just east of the crossbar, the corridor carries 1,608 wires
over 1,913 M4 and about 1,200 free M6 tracks (52%). The commit and request
buses of banks 0 and 1 leave the strip's west end and run in the channel over
the crossbar and on M6 over the two banks.

The top wire of a channel is longest for bank 3, about 360 um. On a global
route of this plan with routed partition views (SS, estimated wires, ideal
clocks), bank 3's slowest channel bit left the bank 140 ps after its clock and
reached the crossbar pin 347 ps later, within the 419 ps of its share. With
BUFx4f repeaters every 80 um it had taken about 480 ps. In the first pass,
with every channel spread over the crossbar's width and carried over the
banks, bank 3's bits arrived 968 ps after the clock and missed by 267 ps.

Crossbar
~~~~~~~~

Every lane group needs every channel, so each of the 2,104 switched bits
(eight channels of 263) crosses every vertical line through the crossbar,
whichever edge it enters by, together with about 50 request, grant and pop
wires. That horizontal cut is carried by M4 and M6. The crossbar's own M6
straps (pairs at 10.8 um) take 13.5 tracks each.

=================  ==========  ==========  ==========  ========  ===========
Crossbar core      M4 tracks   M6 tracks   M6 straps   Free      Cut 2,154
=================  ==========  ==========  ==========  ========  ===========
67.50 um (first)   1,406       1,054       81          2,379     90%
85.32 um (now)     1,777       1,333       108         3,002     72%
=================  ==========  ==========  ==========  ========  ===========

The cut is the same at the middle and at the east quarter: bank 0's channels
enter at x = 33 to 100 um and cross the east quarter line eastward, while
banks 1 to 3 enter on the east edge and cross it westward. The core is
therefore 85.32 um high, and at 50% its width follows from the area budget
(196.56 um). On its first global route the crossbar used 52.7% of M4 and
55.3% of M6 with no overflow.

Each lane group's output registers stand in a band 10.8 um high along the
south edge under that group's pins, set as a placement region from the pins'
own places. The input buffers, the allocators and the switch are placed by
timing. The crossbar's pins lie on the top's tracks: its lower edge at the
top sits on a multiple of 0.192 um (the least common multiple of the M4 and
M6 pitches), its east-edge M6 pins avoid the top's M6 straps, and bank 0's
channel pins share the bank's x.

Supplies
~~~~~~~~

Signals and supplies stop at M5 in the banks, M6 in the crossbar and M7 at the
top. The top crosses the crossbar on M7 only. The 3% static IR-drop limit per
rail is split as 1.5% at the top and 1.5% inside each partition, with 4 mW
taken for each SRAM. The top's supply pins are its M7 straps over their whole
length, as chip integration feeds them from above. The top's M6 straps cross
the banks' M5 supply pins every 5.4 um, and two more VDD/VSS pairs, 0.768 um
apart, cross the middle of those pins, where the drop analysis takes each
bank's current in (record *Top: the banks' feed points, and a post-route
ECO stage*).

Die outline
~~~~~~~~~~~

============  ====================  ==================  ===================
Part          Core (um)             Die (um)            Basis
============  ====================  ==================  ===================
bank          130.95 x 163.62       133.11 x 165.78     52% of 7,905 um2 plus 6,224 um2 of SRAMs
crossbar      196.56 x 85.32        198.72 x 87.48      50% of 8,364 um2, cut at 72%
top           567.648 x 269.46      571.968 x 273.78    four banks, 11.6 um channels, strip 11.8 um below
============  ====================  ==================  ===================

The die's width is four banks at a step of 144.72 um (11.61 um channels), the
core rounded up to the partitions' 0.432 um grid (567.648 um) and a 2.16 um
margin on each side. The die is 156,593 um2 (2.09:1), over the goal of
145,116 um2; section Attempts at the area goal gives the two later attempts
at the goal and why neither is the released layout. The outline at RTL freeze (566.352 x
256.230 um, 145,116 um2) kept the 67.5 um crossbar, whose cut does not fit;
the taller crossbar, the rows under it for the gather ports' buffers and the
resized banks make the difference. The areas are the first pass's routed
areas less the hold cells that the new hold budget saves, and are corrected
from the final runs.

Attempts at the area goal
~~~~~~~~~~~~~~~~~~~~~~~~~

The die-area goal is 145,116 um2, and three layouts have tried it. Each is
built by the commit named here and has its run record (*Release 1.1: three
attempts at the die area*). The released layout is the first, the only one
that passes every sign-off check but the die area; the goal stays open in
sign-off's pending list.

=======  =======  =========================================  ====================  =============================================
Attempt  Commit   Crossbar and channels                      Die                   Result
=======  =======  =========================================  ====================  =============================================
1        28f2f9d  196.56 x 85.32 um core; bank 0 enters the  571.968 x 273.78 um,  releases 1.0 to 1.3: every sign-off check
                  north edge under its pins, banks 1 to 3    156,593 um2           passes but the die area
                  the east edge; every spread inside
2        f4782fe  270.0 x 65.07 um core; the top spreads     571.968 x 253.53 um,  crossbar closed (50.3%, 2,395 hold cells,
                  banks 0 and 1 onto the north edge, banks   145,011 um2           +7.7 ps); top global route one overflowed
                  2 and 3 by the corridor                                          edge, -42.8 ps; its detailed route stops
                                                                                   at 5,483 violations
3        5c029fc  as 2, but bank 1 enters under its pins     as 2                  top routed clean; crossbar routed clean
                  and the crossbar spreads it                                      but -30.9 ps at SS, 53.2%, 5,113 hold
                                                                                   cells
=======  =======  =========================================  ====================  =============================================

The height that the goal leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are those of release 1.0 (133.11 x 165.78 um), and so is the die's
width, 571.968 um. The goal then leaves 253.715 um of height. From the south
edge up, the height is the margin (2.16 um), the rows of the gather ports'
buffers under the crossbar (4.368 um), the crossbar, the channel over it (at
most 12 um, on the 0.27 um rows), a bank and the margin again. That leaves
the crossbar's die at most 67.247 um, so its core (1.08 um inside) can have
241 rows, 65.07 um, and its die is 67.23 um. The plan's figure of about 69.6
um left out the buffer rows. A first layout at 4,761 sites (257.09 um) came
to 8,929 um2 of cells, 53.4%, over the 50% +/- 2 target, so the core has
5,000 sites (270.0 um). The die is 571.968 x 253.53 um, 145,011 um2 (2.26:1),
inside the goal by 105 um2.

Second attempt: the top spreads banks 0 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank's two output channels (534 wires, and two credits back) leave its south edge
under its central channel, bit by bit, from BUFx12f drivers. Banks 0 and 1
lie over the crossbar, and banks 2 and 3 lie east of it over the strip, so
the two pairs of banks reach the crossbar in different ways:

- Banks 0 and 1: the top spreads their channels. Bit b of channels 0 to 3
  enters the crossbar's north edge at the column of the switch slice that
  takes bit b, four pins side by side (bank 0's two channels, then bank 1's).
  The slices run in channel-word order from west to east (valid, stale,
  group, lane, tag, data 0 to 255), so data bits 0 to 127 lie in the west
  half, where the west copy of the allocator selects them. The clock, reset,
  scan enable and the four credits stand at the middle of the edge. Each
  spread wire runs from the bank's pin in the 12 um channel over the
  crossbar, or over the south part of its bank on M6, to its column, and
  takes no repeater.
- Banks 2 and 3 send their channels down into the strip and west along it to
  the crossbar's east edge, on M4 and M6, bank 3 in the upper half of that
  edge and bank 2 in the lower, so that the longer run needs the shorter drop.
  The corridor's repeaters (BUFx12f) are placed by script every 100 um along
  each net's path and stay fixed, shifted by up to 6 um between neighbours so
  that they don't pile up in one column. BUFx4f every 80 um took 75 to 100 ps
  a stage, which is why the larger buffer is used.

No channel net crosses a bank or a channel between banks, except that the
spread wires of banks 0 and 1 may use M6 over the south part of their own two
banks, where the banks have no wiring.

The top's horizontal tracks for the spread and for the commit, request and
offer buses of banks 0 and 1, which leave the strip's west end and run west
in the same places, are counted at vertical lines x from the die's west edge.
The 11.83 um channel over the crossbar has 246 M4 tracks and 155 M6 tracks
after the top's M6 straps (pairs at 5.4 um, 13.5 tracks each), and M6 over a
bank gives 13.1 free tracks a micron. The bank rows take M6 from their south
edge up as far as the rest needs:

=======  ============  ===========  =======  ===========================
x (um)   Spread wires  Bus wires    Total    M6 over the banks (height)
=======  ============  ===========  =======  ===========================
60       195           286          481      6 um
100      523           286          809      31 um
140      534           420          954      42 um
180      532           702          1,234    64 um
220      214           706          920      40 um
260      0             760          760      27 um
=======  ============  ===========  =======  ===========================

The densest line, x = 180 um, is bank 1's west channel pins, where bank 1's
westward spread meets bank 0's eastward spread and both banks' buses. It
needs the lowest 64 um of the banks' 165.78 um on M6, beside the commit
buses. The longest spread wire runs 176 um across, from bank 1's first
channel bits to the crossbar's west columns, and 188 um between pins.

Every lane group needs every channel, so each switched bit (eight channels of
263) must meet the switch slice of its bit for every group. With the channels
of banks 0 and 1 spread by the top, the switch for bit b of all eight groups
stands at bit b's column, next to the four north pins that feed it and their
input buffers. What crosses a vertical line inside the crossbar is then the
east channels' bits on their way to the slices west of it, the switched
outputs on their way from their slice to their lane group's register, and
about 50 request, grant and pop wires. That horizontal cut is carried by M4
and M6. The crossbar's own M6 straps (pairs at 10.8 um) take 13.5 tracks each.

=================  ==========  ==========  ==========  ========  ==========  ==========
Crossbar core      M4 tracks   M6 tracks   M6 straps   Free      Cut         Share
=================  ==========  ==========  ==========  ========  ==========  ==========
67.50 um (first)   1,406       1,054       81          2,379     2,154       90%
85.32 um (1.0)     1,777       1,333       108         3,002     2,154       72%
65.07 um (2nd)     1,355       1,016       81          2,290     1,694       74%
=================  ==========  ==========  ==========  ========  ==========  ==========

The cut of the second attempt's crossbar is counted from its pin places, with
each switch at its slice's column and each output register under its pin:

==================  ======================  ================  =========  =======
Line (from west)    East channels' bits     Switched outputs  Control    Cut
==================  ======================  ================  =========  =======
middle (1/2)        526                     1,052             about 50   1,628
groups 4 and 5      658                     986               about 50   1,694
(5/8)
east quarter (3/4)  789                     789               about 50   1,628
==================  ======================  ================  =========  =======

At a line a fraction f of the width from the west edge, the four east
channels' bits for the slices west of it cross it (1,052 f), and so do the
switched outputs of the slices on one side bound for the lane groups on the
other (4,208 f (1 - f)). At the middle and the east quarter that is 71% of the
free tracks; the worst line is the boundary of groups 4 and 5, at 74%, under
the plan's 75%. The control count is an estimate: the allocators' requests,
grants and pops and the payload pointers may come to 150 to 190 wires, which
would put the worst line at 78 to 80%. The crossbar's global route, not this
count, decides whether the core carries its cut.

Each lane group's output registers stand in a band 10.8 um high along the
south edge under that group's pins, set as a placement region from the pins'
own places. The input buffers, the allocators and the switch are placed by
timing. The crossbar's pins lie on the top's tracks: its lower edge at the
top sits on a multiple of 0.192 um (the least common multiple of the M4 and
M6 pitches), and its east-edge M6 pins avoid the top's M6 straps.

The inputs of channels 0 to 3, which the top spreads, add the least delay of
their own top wire to the 23 ps of the port budgets: the 50% delay of a
distributed RC line as long as the path between the two pins, on the layer
with the smallest resistance-capacitance product (M7), at the early derate.
That is 1 to 23 ps for 780 of the 1,068 inputs (the longest wire, 188.4 um
between pins, takes 23 ps). A block of the crossbar's constraints holds them,
written by a script from the pin places, and ``make check-spread-budget``
holds it to the layout (both in the second and third attempts' commits).

Why the second attempt failed, and the third
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt's detailed route left its violations in the 12 um gap and
the lowest 20 um of bank 1 between x = 150 and 225 um: M4 and M6 shorts and
end-of-line spacing, where the global route had asked up to 150% of the
tracks. That is the densest line of the spread table, x = 180 um, with 1,234
wires against the gap's 401 tracks. 412 of them are bank 1's own channel
bits (350 running west to the crossbar's west slices, 62 east), which also
climb over bank 1 on M7 to reach its M6.

The third attempt takes bank 1's channels off the top. Their 534 pins enter
the crossbar's north edge in the bank's own pin order right under the bank's
channel pins (x = 180.4 to 246.5 um at the top, 144.72 um east of the same
pins of bank 0 in partition coordinates), so each drops straight across the
gap on M5, and the crossbar carries them to their slices inside. Bank 0's
channels stay bit-interleaved over the rest of the north edge. At the top the
densest line then holds 884 wires (182 of bank 0's spread and the 702 bus
wires), 401 in the gap and the rest on the lowest 37 um of M6 over the banks;
x = 140 um holds 680 and x = 100 um 620. Inside the crossbar, bank 1's bits
for the slices west of a line cross it: 262 at the middle, 330 at x = 5/8 and
190 at x = 3/4, so the cut becomes 1,890, 2,024 and 1,818 wires, 83%, 88% and
79% of the 2,290 free tracks. That is over the plan's 75%, and the
crossbar's global route decides: the first full pass's crossbar, 67.5 um
tall with every channel spread inside (2,154 wires, 90%), routed clean.

The third attempt's top routed clean, and its global route had left setup
at -24.2 ps. Its crossbar routed clean too, but its global route had 29.4%
of the die over 100% of the tracks (11.3% in the second attempt), its
repair took it to 53.2%, its channel inputs missed setup by up to 30.9 ps at
SS, and bank 1's inputs, whose top wires are now short, took most of its
5,113 hold cells. At this height the wires under bank 1's west pins fit
neither on the top nor in the crossbar within their budgets. Two changes
that stay on the crossbar's side were found and not tried, since they would
be a fourth attempt: bank 1's channels now cross the gap as single drops of
about 12 um, so most of their top-wire share of 419 ps could move into the
crossbar, and a wider core would take its utilization back to 50%.

Area budget
-----------

=========  =====================  ===========  =========================================
Level      Standard cells (plan)  Utilization  Core
=========  =====================  ===========  =========================================
bank       6,000 um2              52%          6,000 / 0.52 + 6,224 of macros = 17,762 um2
crossbar   6,800 um2              50%          13,600 um2
top        1,600 um2              not set      the rest of the die
=========  =====================  ===========  =========================================

Areas are placed areas: the synthesized area plus about 15% for scan, the
clock tree and repair. These are the first plan's figures. The routed layouts
came out larger (bank 7,905 um2, crossbar 8,364 um2 in release 1.0, and 8,929
um2 in the first layout of the second attempt's crossbar), with the hold cells
and the repair of routed wires, and the die outline is sized from the routed
areas. Utilization is the standard-cell area (taps included, fill and decap
not) over the core area less the macros. The SRAMs need 50 ps of hold on 264
inputs each at every corner, so their clock pins are to be clocked ahead of
the bank's registers by a planned skew, with delay cells for the remainder.
This specification budgets about 1,500 hold cells per bank and 2,500 in the
crossbar, counted in the routed layout (``make check-hold-cells``). These
budgets are its own, since the statement of work sets no count of hold cells.
A port buffer that hold repair grew into a delay cell is not counted, since
every port has its buffer anyway; the count prints those apart. The tree stage
connects each SRAM's clock pin, behind a buffer, to a tap on the tree net that
brings it 40 ps ahead of the registers' mean at SS. It then measures the delay
of the buffer and its wires and moves the tap to a net that is earlier by that
delay (record "Bank hold cells: the SRAM clock pins tapped at their measured
lead").

The SRAM's timing view is typical only. Every figure that depends on it is an
estimate.

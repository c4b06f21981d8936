Hit-object store: integration notes
===================================

The hit-object store is integrated as one hard macro, ``hos_top``, placed once
in every streaming multiprocessor. Inside it the four banks (``hos_bank``) and
the gather crossbar (``hos_xbar``) are hardened partitions, already placed and
routed, so the chip only sees the top's outline, pins, supply straps and
timing views. The partitions' own views are delivered as well, for flat
timing and for the ECO of revision B0.

What each port does is specified in the *Hit-object store: interface
specification*, and the design behind it in the *Hit-object store: design
specification*. This note gives what an integrator needs on top of those.

The design is not signed off. Every level routes without a router
violation. In whole sign-off runs the bank, the crossbar and revision B0's
bank pass, and both revisions' tops pass every check but their die-area
goal: the die is larger than the outline at RTL freeze. The project's own
flat timing of the whole top passes in release 1.4 (record *Release 1.4
run*), with +2.6 ps of hold in the shift mode; the other figures of this note
are release 1.3's, whose partitions are the same layouts. `Open items`_ lists each open item with its figure.
The figures below come from the layouts that one ``make signoff`` built
from an empty build folder with the scripts of commit ``82dbf1b`` (record
*Release 1.3 run*), and the SRAM has a typical timing view only, so every timing
figure that passes through it is an estimate.

Views
-----

``make handoff`` writes the views of every level into ``build/handoff/LEVEL/``
with a file list, ``build/handoff/MANIFEST``, that gives each file's size
and SHA-256. ``make check-handoff`` holds the folder to that list and checks
that every view is there, has the right header for its level, and that every
SDC stands alone. ``make check-handoff-timing`` times each level's port paths
under the project's constraints and under the hand-off SDC, at SS and FF, and
fails where the hand-off SDC gives more slack.

==============================  ================================================================
File                            Contents
==============================  ================================================================
``LEVEL.gds``                   layout, at the top with the partitions' layouts as cells
``LEVEL.lef``                   abstract: outline, pins, supply straps and routing blockages
``LEVEL_ss.lib`` and so on      timing model at SS, TT and FF, one corner a session
``LEVEL.v``                     final netlist, with the partitions as instances at the top
``LEVEL_ss.spef`` and so on     parasitics at SS, TT and FF, one extraction a corner
``LEVEL.MODE.CORNER.sdc``       constraints of mode ``func`` or ``shift`` at one corner
``MANIFEST``                    path, size in bytes and SHA-256 of every file above
==============================  ================================================================

Corners are SS (0.63 V, 100 C), TT and FF. ASAP7's extraction rules hold
one process corner, so the three SPEF files of a level carry the same wires.
The top's SPEF is extracted like the partitions', from its final database,
now that the top routes without shorts.

The timing models are written without input drivers, because the model would
otherwise count the driver into every arc, and with the clock tree
propagated. At the top they are written on the partitions' models of the same
corner, so the top's Liberty covers the whole macro.

The SDC files stand alone: they source nothing, call no procedure and need
no file of this repository. The project's own constraints count every port
budget from the mean clock arrival at the level's registers, through a
reference register. The hand-off SDC writes that register's arrival into each
delay as a number, so it holds one file for each corner. Inputs add the late
arrival to the setup budget and the early one to the hold budget, and outputs
take the early one off the setup budget and the late one off the hold budget.
Input paths then time as they do under the project's constraints. Output
paths time tighter by the reconvergence credit that the reference register
shared with the launching register, which an outside register does not share.
At the top the worst output slack at SS is 22.6 ps less for setup and
30.4 ps less for hold under the hand-off SDC than under the project's
(``make check-handoff-timing`` on the layouts of the record *Release 1.3 run*;
see `Port budgets`_).

For example, the bank's ``stale_update`` output has 636 ps outside for setup
and 0 ps for hold. At SS the reference register's clock arrives at 272.518 ps
early and 315.184 ps late, so ``hos_bank.func.ss.sdc`` gives the port
``-max 363.482`` (636 - 272.518) and ``-min -315.184``. Each file's header
lists the arrivals that it used and the insertion delay of every clock.

Outline and pins
----------------

==================  ============================================================
Item                Value
==================  ============================================================
Outline             571.968 x 273.78 um, 2.09:1, 156,593 um2
Die-area goal       145,116 um2, the outline at RTL freeze (missed after three
                    attempts, see `Open items`_)
Pin layers          M5 on the south edge, M7 on the north edge
Blockage            M1 to M7 over the whole outline, so the chip routes over the
                    macro on M8 and M9 only
Bank                133.11 x 165.78 um, four in a row along the north edge
Crossbar            198.72 x 87.48 um, in the south-west corner, 6.528 um up
==================  ============================================================

The outline follows from the partitions' sizes for 52% and 50% utilization,
the crossbar's height for its horizontal cut, and 12 um channels (design
specification, section Die outline). Each edge is listed from its west end,
and ``constraints/pin_order.csv`` gives every pin in order.

======  ============  =====  ===========================================================
Edge    Span          Pins   Order
======  ============  =====  ===========================================================
south   gather0 to 7  2,112  groups 0 to 7 from the west corner, each with gather_valid[g],
                             gather_stale[g], its two lane bits, four tag bits and its
                             256 data bits, least significant first
south   commit0, 1    628    lane 0 then lane 1, each valid, update, handle, mask, data,
                             the two readies, then the response
south   sort          248    sort_valid, sort_handle, sort_lane, sort_tag, sort_release,
                             sort_ready, each by lane
north   scan_west     38     scan chains 0 to 11 and the top's own chains
north   scan_middle   12     scan chains 12 to 17
north   ring          102    ring_in_*, ring_out_*, ring_node_id
north   control       7      ring_clk, ring_rst_n, clk, rst_n, scan_clk, test_mode, scan_en
north   scan_east     18     scan chains 18 to 23 and 31 to 33
======  ============  =====  ===========================================================

Supplies
--------

The macro has one supply pair, VDD and VSS, with no power switch and no
second domain. Its supply pins are the top's M7 straps, which run north to
south from y = 2.151 um to 271.629 um: 105 pairs 5.4 um apart, each strap
0.544 um wide, the first VSS strap centred at x = 4.160 um and the first VDD
strap at x = 4.864 um (final DEF). The chip's grid must connect to every strap from
M8, because the top's drop figures assume that every M7 pin is fed. Inside,
the top's M6 straps feed the banks' M5 supply pins, with two more pairs
across the middle of those pins, the M7 straps feed the crossbar's M6 pins
directly, and the M5 straps with the M1 and M2 rails feed the top's own
cells in the strip.

The 3% static drop of each rail is shared as 1.5% inside the top and 1.5%
inside each partition, since their drops add. The chip's own drop down to
the M7 straps is not part of that budget and comes on top.

==========  ===============  =================================  ===============================
Level       Drop (VDD)       Where                              Run
==========  ===============  =================================  ===============================
hos_bank    0.336%, 2.4 mV   fed at its M5 pins, 4 mW a SRAM    whole sign-off run of the bank
hos_xbar    0.772%, 5.4 mV   fed at its M6 pins                 whole sign-off run of the crossbar
hos_top     1.144%, 8.0 mV   fed at its M7 straps               whole sign-off run of the top
==========  ===============  =================================  ===============================

Clocks
------

==========  ========  =======  ==================  ===========================================
Clock       Pin       Period   Mode                Domain
==========  ========  =======  ==================  ===========================================
clk         clk       909 ps   func                core: every partition and the front ends
ring_clk    ring_clk  5.0 ns   func                ring node, asynchronous to clk
scan_clk    scan_clk  10.0 ns  shift               every flop, through the top's clock muxes
==========  ========  =======  ==================  ===========================================

The clocks are asynchronous to each other, and every crossing between clk and
ring_clk is held data behind a toggle synchronizer. Setup uncertainty is
30 ps and hold uncertainty 8 ps on every clock.

The insertion delay from the clk pin to the top's own registers is below,
from ``make check-clock`` on the extracted layout, with the spread over those
registers as skew. The top's tree is delayed to match the partitions' trees,
so that the registers on both sides of every partition pin are clocked
together, and the ring node's tree is delayed to the same mean.

==========  ======  ======================  ======================
Clock       Corner  Mean insertion (ps)     Skew (ps)
==========  ======  ======================  ======================
clk         SS      811.4                   22.4
clk         FF      454.1                   14.6
==========  ======  ======================  ======================

An integrator uses these to place the clock edge at the pin. The port
budgets below count from the mean arrival at the top's registers, not from
the pin, so a neighbour's register that is clocked at the same time as the
top's registers sees the budget as written. For example, at SS a gather
output leaves the top at most 909 - 320 = 589 ps after the mean arrival of
clk at the top's registers, which is 811.4 + 589 = 1,400 ps after the edge
at the ``clk`` pin. The clk figures cover the 5,188 registers of the front
ends; the ring node's 227 registers are delayed to the same mean.

Inside the partitions the insertion delay at SS is 293.9 ps in the bank
(skew 26.0 ps) and 339.9 ps in the crossbar (skew 45.2 ps), from the same
check. These are part of the top's tree and are not seen at the top's pins.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low.
The top synchronizes ``rst_n`` into both clock domains and ``ring_rst_n``
into the ring domain, because ASAP7's scan flops have no asynchronous reset,
so both clocks must run while a reset is low.

====================  ===================================================================
Rule                  Value
====================  ===================================================================
rst_n low             at least 16 clk cycles and 4 ring_clk cycles
ring_rst_n low        at least 4 ring_clk cycles
rst_n falling         commit_alloc_ready, commit_update_ready, sort_ready, gather_valid and
                      commit_resp_valid are 0 from the sixth clk edge after the fall
Readies after rst_n   commit_alloc_ready, commit_update_ready and sort_ready rise within
                      12 clk cycles of rst_n rising, and stay 0 until then
Order                 free, and either reset may be used alone at any time
====================  ===================================================================

At power-up, hold both resets low with both clocks running for the times
above, then release them in any order. A core reset alone empties the store
and clears the counters while the ring keeps running, and a ring reset alone
empties the ring node while the core keeps its control value. The interface
specification, section Resets, gives what each reset alone does.

Port budgets
------------

Every top port is registered at the top, and each budget is the time
outside the macro, counted from the mean clock arrival at the top's
registers. Drivers are BUFx4_ASAP7_75t_R and loads 5 fF. The *Partition
port budgets* give the budgets between the partitions and the top.

==================  =================================================  =========  ==================
Interface           Ports                                              Direction  Outside (func)
==================  =================================================  =========  ==================
gather responses    gather_*                                           out        320 ps
gather requests     sort_valid, sort_handle, sort_lane, sort_tag,      in         365 ps
                    sort_release
gather requests     sort_ready                                         out        365 ps
commit              commit_valid, commit_update, commit_handle,        in         455 ps
                    commit_mask, commit_data
commit              commit_alloc_ready, commit_update_ready,           out        410 ps
                    commit_resp_*
ring                ring_in_*, ring_node_id                            in         2,250 ps (45%)
ring                ring_out_*                                         out        2,250 ps (45%)
test                test_mode, scan_en                                 in         455 ps
every port (shift)  all but the clocks and resets                      in, out    4,000 ps (40%)
==================  =================================================  =========  ==================

All hold budgets are 0 ps. In the functional mode ``scan_in`` and
``scan_out`` are not timed, because only the shift mode reads them. The
resets have no budget outside. Each must reach its synchronizer within
909 ps of the pin, and has no hold check.

The hand-off SDC is written from the project's constraints at each corner
(``make handoff``), and ``make check-handoff-timing`` compares the port
slacks under both. On the layouts of the record *Release 1.3 run* it passes
for A0 and B0: no port has more slack under the hand-off SDC than under the project's. The
top's own port paths pass setup and hold in sign-off.

Test mode and scan
------------------

Scan is full. ``test_mode`` = 1 switches both clock domains to ``scan_clk``
through the top's clock muxes, and ``scan_en`` = 1 shifts every chain. Both
are 0 in the functional mode. The clock gates take ``scan_en`` as their test
enable, so they are open while shifting.

==================  ==============================================================  ===========
Chains              Top chain numbers                                               Length
==================  ==============================================================  ===========
bank b, chain j     6b + j (0 to 23)                                                1,719
crossbar, chain k   24 + k (24 to 30)                                               1,874 to 1,875
top's own           31 to 33                                                        1,802 to 1,810
==================  ==============================================================  ===========

There are 34 chains, so a load takes 1,875 ``scan_clk`` cycles, 18.75 us at
100 MHz. ASAP7's scan flop drives only its inverted output, so every stage
inverts and a chain of odd length returns its pattern inverted. The shift
mode is timed with 40% of the scan period outside. Capture with
``test_mode`` = 1 and ``scan_en`` = 0 is not a timed mode of this design.
Chain lengths come from the layout flow's chain lists
(``build/LEVEL/scan_chains.txt``), and ``make scan-sim-all`` shifts every chain
on the final netlists.

Ring node
---------

The top is one node of the chip's daisy-chained register ring, on
``ring_clk``. It registers every packet and sends it on one ``ring_clk``
cycle later, answering a request whose node field equals ``ring_node_id``.
``ring_node_id`` (8 bits) must be tied to this store's node number at the
chip level, because the top only compares it. All 102 ring pins lie in one
span of the north edge on M7, with ``ring_in_*``, ``ring_out_*`` and
``ring_node_id`` side by side, and each port has 45% of the ring period
outside. The registers and their addresses are in the interface
specification, section Ring registers.

Revisions A0 and B0
-------------------

B0 changes only the bank's sub-bank arbiters. In A0 a read wins over a write
to the same SRAM, except a write to the read's own slot that was queued
first. In B0 a write that has lost three cycles in a row wins
on the next, counted by a two-bit wait counter per arbiter. Neither rule is
seen at the ports except as latency, so B0 is a drop-in replacement with the
same pins, outline and port budgets. B0 is an ECO on the A0 bank's routed
database, and the crossbar, the top and the clock tree stay frozen.

=========  ====================  ========================  ==========================================
Level      A0 views              B0 views                  Why
=========  ====================  ========================  ==========================================
hos_bank   ``hos_bank/``         ``b0/hos_bank/``          new netlist, layout and timing
hos_xbar   ``hos_xbar/``         A0's ``hos_xbar/``        frozen
hos_top    ``hos_top/``          ``b0/hos_top/``           GDS and Liberty hold the B0 bank. LEF,
                                                           netlist, SPEF and SDC come from the
                                                           frozen top again and match A0's
=========  ====================  ========================  ==========================================

Folders are under ``build/handoff/``. ``make handoff REVISION=B0`` writes
the B0 views from the ECO's final bank in ``build/eco/b0/layout`` (``make
eco-b0``), after the A0 views. On the layouts of the record *Release 1.3 run*
both revisions' views were written, and ``make check-handoff`` and
``make check-handoff-timing`` passed for each.

Open items
----------

Each item stands in ``signoff/pending`` or in the README with its figure,
from the whole sign-off runs of the record *Release 1.3 run* and the project's
own target checks.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Figure
     - Source
   * - Outline
     - 571.968 x 273.78 um, 156,593 um2, against the goal of 145,116 um2 from
       the outline at RTL freeze, after three attempts; the two outlines of
       145,011 um2 fail at the top's detailed route or in the crossbar's
       timing, area and hold cells (design specification, section Attempts
       at the area goal). Releases 1.1 to 1.3 keep release 1.0's outline and
       pins.
     - sign-off goals check
   * - Top setup at SS and hold at FF
     - +8.6 ps and +9.4 ps at sign-off, setup on ``commit_valid[0]`` into
       the commit front end
     - whole sign-off run of the top
   * - Flat timing hold at FF
     - passes in release 1.4: +2.6 ps in the shift mode (B0: +2.4 ps) on
       ``u_commit.g_lane[0].u_alloc_buffer`` behind ``commit_update[0]``;
       +5.4 ps in the functional mode (B0: +5.4 ps)
     - ``make flat-timing``
   * - Crossbar hold cells
     - 2,475 against at most 2,500 (the bank's 887 against 1,500)
     - ``make check-hold-cells``

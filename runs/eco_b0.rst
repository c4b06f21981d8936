Revision B0: the arbiter ECO
============================

Revision B0 lets a commit write that has lost its sub-bank to reads three
cycles in a row take the SRAM in the next cycle. The RTL, specification, model
and bench changes are patches in ``eco/b0``, applied to a copy, and the layout
change is a script on A0's routed bank (``make eco-b0``). The B0 bench passes
all twelve runs on the B0 RTL in the simulator and through the sign-off
command, and the A0 bench still passes all eleven on A0.

==============================  ===========  ===========
Workload (``test=workload``)    A0           B0
==============================  ===========  ===========
gather records per cycle        8.000        8.000
commit records per cycle        2.000        2.000
gather latency (cycles)         9            9
==============================  ===========  ===========

The new run ``test=arbiter`` gave ``.RRR.RRR.RRR`` on every one of the 16
sub-banks with whole-record updates (one update taken every 4 cycles, ready
low in 180 of 240) and ``RR..RRR..RRR`` with partial ones (every 5 cycles), a
gap 12 cycles after a lone update, and the same 12 cycles after a core reset at
each of the four points of a write's wait. On the A0 arbiter the same run sees
no gap at all (``stream records RRRRRRRR...``). With a count that survives the
reset, the gap after the reset moved to 11, 10 and 9 cycles and at 3 the
stream stopped, while the patterns still passed.

Patch of the layout
-------------------

No tool computes the patch, so ``scripts/eco_patch.py`` simulates the A0
layout netlist and the B0 netlist with the same random values on registers,
ports and SRAM outputs and compares every endpoint. Three forms were tried:

=====================================================  ============  ====================================
Form                                                   Cells added   Result
=====================================================  ============  ====================================
whole B0 cone of every endpoint that differs           581           over the limit; 117 endpoints
cut at the first B0 nets whose A0 twin exists          429           over the limit; 50 endpoints still
                                                                     needed their cones
one A0 net or gate input per arbiter, gated by the     41, then 73   all endpoints agree; equivalence
arbiter's new state, plus the counters' own cones                    first failed, see below
=====================================================  ============  ====================================

The synthesis tool folds the read request into the issue logic's complex
gates in both netlists, in different ways, so no B0 net after the change has
an A0 twin. What does carry over is the request itself: in A0 it is one AND5
per sub-bank, and gating one of its inputs with the two wait-count registers
(an OA21) gives B0's request for every reader.

The first equivalence check failed: thirty cycles after a start that it
chose, bit 3 of sub-bank 0's SRAM address differed, and it named that
sub-bank's ``merge_pending`` register as the suspect. One counter's cone had taken A0's ungated read request for B0's read grant.
The two differ only when both output channels go to other sub-banks, which
none of 16,384 random patterns showed. The fix: a rewired net no longer
stands for its new value when cones are matched, a match must depend on the
same registers and ports, and the patched netlist is checked against B0 with
four more sets of random values before the patch is written. The cones grew
from 33 to 65 gates, and the equivalence check then proved the ECO netlist
equal to the B0 RTL (``make eco-b0-equiv``, with scan_en held at 0) on the
first and the third base. It was not run on the second.

Timing
------

A0's bank database was rebuilt three times while the ECO was developed, and
the ECO was run on each. The figures are the layout flow's, at SS on
extracted wires.

============================================  =============  =============  ==========
Base and form                                 WNS (ps)       TNS (ps)       Ends
============================================  =============  =============  ==========
first base, A0                                -59.3          -14,781        534
first base, gate on the request's net         -59.6          -15,107        552
second base, A0                               -1.6           -1.6           1
second base, gate on the request's net        -50.6          -328           23
second base, gate at the earliest input       -16.3          -32.9          3
third base, A0                                -0.6           -0.6           2
third base, final script                      -0.6           -0.6           1
============================================  =============  =============  ==========

On the first base the OA21 behind the AND5 put 53 ps on the path from the read
pointer to the SRAM address, the worst of the 18 ends that the ECO broke::

  _046539_/Y (AND5x1_ASAP7_75t_SL)   651.1
  eco_b0_g4/Y (OA21x2_ASAP7_75t_R)    704.3
  u_subbank2.u_sram.u_macro/addr_in[2]  slack -38.9

Every input of the AND5 gives the same function, so the script now takes, of
the sites that fix the endpoints equally well, the one whose value has the
fewest gates behind a register. On the third base that was the
``merge_pending`` input for two arbiters, and inputs one and two gates behind
a register for the other two. The script also lets setup repair buffer the
nets that the new cells load and size the new cells (A0 cells are held), and
moves new cells that still lack 10 ps on the global routes to SLVT. On the
third base the repair added nothing and no cell changed flavour. Hold at FF
stayed at 9.3 ps.

Cells and freeze
----------------

=====================  ======  =====================================================
Cells                  Count   What
=====================  ======  =====================================================
added                  73      8 SDFHx1 wait-count registers, 4 OA21 on the read
                               requests, 61 gates of the counters' next values
moved                  0       every A0 cell was locked while the new ones were
                               legalized
removed, resized       0
=====================  ======  =====================================================

``scripts/eco_count.py`` counts these from the two DEFs, fill and taps aside,
and fails over 300 added and moved (a copy of the A0 DEF with every cell one
site east gave 48,566). Each new register takes the clock leaf, scan enable
and chain place of its arbiter's ``merge_pending`` register, just ahead of
it. The scan shift passed on all six chains (10,322 stages, 82,576 stage
values), and the chain check failed as intended on a netlist where one new
register had a clock net of its own.

The sign-off configuration *hos_bank_b0* freezes ports, pins, pin order,
outline, placement and the clock tree against A0's database, with the eight
new registers as the only exception, and holds the ECO to 300 cells added or
moved and none removed.

Sign-off
--------

These checks of *hos_bank_b0* ran on the final layout of the third base, with
``--only``:

=========================================  ===========================================
Checks                                     Result
=========================================  ===========================================
lock, design, bench                        pass, the twelve B0 runs in Verilator
placement, macros, grid, routing           pass
frozen                                     pass, 7 items, 8 changes allowed to the
                                           clock tree (the new registers)
goals                                      pass, ``eco_cells`` 73, none removed
slack, electrical, parasitics, corners     pass, all 36 slack items (setup and hold,
                                           functional and shift, SS and FF);
                                           setup +2.0 ps, hold +9.0 ps
clocks                                     pass, 10 items
sdc                                        pass, 20 items
=========================================  ===========================================

The first ``sdc`` run failed two items: the shift-mode input budgets that the
A0 configuration had gained meanwhile were missing from the B0 copy, and a
port budget named ``channel_[vsgltd]*`` matched no port. The B0 configuration
is now written from A0's (``make eco-b0-configs``), and with A0's present one
the check passed.

Whole runs
----------

On the second pass's A0 bank the whole run of *hos_bank_b0* (74 minutes,
``-j 4``) gives SIGNOFF PASS: 29 checks pass, frozen and goals among them,
with setup +2.0 ps, hold +9.0 ps and a drop of 0.339% (record *Sign-off
runs of the third pass*). The whole run of *hos_top_b0*, on the third
pass's top with the B0 bank's views and GDS, passed 28 checks and failed
goals on die area only (record *Sign-off runs of the third pass*). On the
layouts built from an empty build folder (record *Sign-off from an empty
build folder*) the B0 bank gives SIGNOFF PASS again with the same 73 ECO
cells, setup +2.0 ps and hold +9.0 ps, and the B0 top gives SIGNOFF OPEN:
28 checks pass, and die area, which B0 keeps from A0's frozen outline,
stands in ``signoff/pending``.

On the first base the router left five markers between nets ``_010602_`` and
``_013063_`` at (98.96, 83.00) um on M4 and V4, and sign-off's ``routing``
failed on them. A0's own route of that base had the same five.

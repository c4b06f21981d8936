First synthesis of every level
==============================

We synthesized all three levels at full size from the functional constraints,
at the slow corner (SS, 0.63 V, 100 C), and the bank at three queue depths to
set QUEUE_DEPTH. Slack here rests on the synthesis tool's estimate of wires and
clock tree, so it is a guide for the layout and not a sign-off figure. The
SRAM has a typical view only, so every figure that involves it (bank area, bank
paths through the macro) is an estimate.

Queue depth
-----------

The depth runs used one copy of the RTL, with only QUEUE_DEPTH changed in a copy
of the package under ``build/``, and RVT and LVT cells alone.

=====  ======  =============  ======  ===========  ================  ============  ===========
Depth  Cells   Without        Flops   Area (um2)   Standard cells    Slack,        Slack,
               buffers, ties          with SRAMs   (um2)             estimate (ps) report (ps)
=====  ======  =============  ======  ===========  ================  ============  ===========
4      39,221  39,126         9,217   11,986       5,916             -96           -144
6      42,476  42,384         11,633  12,899       6,829             -30           -301
8      47,781  47,634         14,065  13,878       7,808             -47           -243
=====  ======  =============  ======  ===========  ================  ============  ===========

Depth 4 brings the bank nearest the planned 21,000 cells, so QUEUE_DEPTH is 4.
Even so the bank has about 1.8 times the planned cell count, while its
standard-cell area (5,900 um2) is close to the planned 6,000 um2. ASAP7's cells
are small, and each write queue entry is some 270 flops, so a count of cells
overstates the bank against an area budget. The specification's cell figure for
the bank must be corrected from these runs.

Threshold flavours
------------------

With RVT and LVT alone the bank missed the clock by 96 ps by the estimate.
Adding SLVT took the miss to 29 ps with 2.9% of the cells in SLVT, far under
the limit of 35%, so every level is now synthesized from all three flavours.

Results
-------

These are the netlists in ``build/synth/LEVEL/`` from the RTL as it stood after
the depth runs.

========  ======  =============  ======  ==========  ======  ============  ===========
Level     Cells   Without        Flops   Area (um2)  SLVT    Slack,        Slack,
                  buffers, ties                               estimate (ps) report (ps)
========  ======  =============  ======  ==========  ======  ============  ===========
hos_bank  38,408  38,398         9,217   11,967      2.9%    -29           -144
hos_xbar  31,671  31,663         12,953  5,893       7.8%    +1            +17
hos_top   19,786  19,778         5,351   2,873       4.9%    +1            -11
========  ======  =============  ======  ==========  ======  ============  ===========

The bank and crossbar are counted without their partitions' neighbours. The top
counts its own cells only, with the four banks and the crossbar as black boxes.
The top row comes from a run with the clock muxes built from instantiated
cells (see below).

Worst paths
-----------

In the bank the generation lookup binds. A request's slot selects one of 256
twelve-bit generations, the result is compared, and the compare feeds the stale
flag and the generation update in the same cycle::

  Endpoint stale_update$_SDFF_PP0_/D, slack -143.8501
  Startpoint request_slot_q[10]$_DFF_P_/CLK, rising edge of clk
            1006.8080   arrival at stale_update$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_L)

The estimate names the offer search as its latest path
(``u_offers.offer_slot[22]`` to ``u_offers.offer_slot[2]``). Both are among the
plan's first risks. Neither can be closed by repair alone, so a register stage
in the lookup, or a lookup split by sub-bank, is needed in the RTL. The
report's figure also leaves fan-out buffering to layout, which makes it more
pessimistic than the estimate.

The crossbar meets the clock. Its latest path runs from a channel buffer's read
pointer to the allocator's eligibility register.

At the top the commit and gather credit logic is the latest path
(``u_commit.credit_return[4]`` to ``u_commit.bank_commit_valid[0]``), met by the
estimate with 1 ps to spare.

Clock mux
---------

The clock-mux wrapper is written as a plain ``?:``. Synthesis builds it as an
OA222 with a consensus term, so scan_clk reaches the core flops through that
term even with test_mode held at 0, and the timer sees three clocks on every
flop of the top. In that run synthesis reported the clock missed by 790 ps.
With the wrapper built from an instantiated inverter and AO22 cell the case
analysis holds, and static timing of the netlist shows one clock per flop in
both modes. The wrapper must instantiate its cells before the top is laid out.

Equivalence
-----------

The bank's netlist (38,408 cells) was proved equal to its RTL in about three
minutes, with scan_en held at 0, scan outputs removed and the four SRAMs
compared at their pins::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
  with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Not checked
-----------

No level has been run through the sign-off command yet, so the constraints are
judged only by static timing of the netlists with ideal clocks. That run was
clean on unconstrained endpoints in the partitions. At the top it still lists
rst_n and ring_rst_n as inputs without an input delay, which is intended
(they are bounded by a maximum delay), and the gather outputs as unconstrained
because the crossbar is an empty box there. The crossbar and the top were not
proved equivalent.

Runs
====

One row per run that decided something. Timing is the worst setup slack and
the total negative slack at SS (0.63 V, 100 C) with 5% derates and 30 ps of
setup uncertainty; before a clock tree the clocks are ideal. "Report" is the
synthesis tool's own timing report, "estimate" its layout estimate. Overflow
is the global router's, in tracks. Area is the standard-cell area including
taps (synthesis: without taps). Runs before the partitions' clock trees hold
"not run" in the hold and DRC columns; "router" counts are the router's own
markers, not the kit's DRC deck, which has not been run. The SRAM has a
typical timing view only, so every figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 10 10 8 8 6 10

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - *First synthesis of every level*
     - bank
     - synthesis, depth 4
     - -144 report, -29 estimate
     -
     - not run
     - not run
     - not run
     - 5,897
   * - *First synthesis of every level*
     - crossbar
     - synthesis
     - +17 report, +1 estimate
     -
     - not run
     - not run
     - not run
     - 5,893
   * - *First synthesis of every level*
     - top
     - synthesis
     - -11 report, +1 estimate
     -
     - not run
     - not run
     - not run
     - 2,873
   * - *First placed bank*
     - bank
     - placement
     - -36.9
     - -516
     - not run
     - not run
     - not run
     - 7,079
   * - *First placed crossbar*
     - crossbar
     - placement
     - -59.1
     - -2,567
     - not run
     - not run
     - not run
     - 7,255
   * - *Bank: check stage*
     - bank
     - synthesis
     - -39 report, +3 estimate
     -
     - not run
     - not run
     - not run
     - 5,997
   * - *Crossbar: allocation path*
     - crossbar
     - placement
     - -34.4
     - -269
     - not run
     - not run
     - not run
     - not recorded
   * - *Bank: offer refill*
     - bank
     - placement
     - -95.9 before, -42.0 after
     - -2,348, -415
     - not run
     - not run
     - not run
     - 7,245 before
   * - *hos_top: floorplan and first placement*
     - top
     - placement, global-route trial
     - -161.3
     - -799
     - not run
     - 36,311
     - not run
     - 3,501
   * - *hos_top: placement timing*
     - top
     - placement
     - +10.1
     - 0
     - not run
     - not run
     - not run
     - 5,179
   * - *hos_top: congestion*
     - top
     - global route
     - -221.8
     -
     - not run
     - 86,349 before, 4 after
     - not run
     - 5,179
   * - *Setup repair and the partition output load*
     - bank
     - placement
     - -108.4 before, +41.9 after
     - 0
     - not run
     - not run
     - not run
     - 7,357
   * - *Setup repair and the partition output load*
     - crossbar
     - placement
     - +4.3
     - 0
     - not run
     - not run
     - not run
     - 7,453
   * - *Setup repair and the partition output load*
     - top
     - placement, global-route trial
     - +57.2 placed, -179.0 routed globally
     - 0 placed
     - not run
     - 51
     - not run
     - 5,107
   * - *Setup repair and the partition output load*, wider bank
     - bank
     - placement
     - +36.3
     - 0
     - not run
     - not run
     - not run
     - 7,342
   * - *Setup repair and the partition output load*, wider bank
     - top
     - placement, global-route trial
     - -5.7 placed, -179.5 routed globally
     - -5.7 placed
     - not run
     - 142
     - not run
     - 5,068
   * - *Read-queue depth and the bank's equivalence proof*
     - bank
     - placement, eight read-queue entries
     - +26.7
     - 0
     - not run
     - not run
     - not run
     - 7,477
   * - *Read-queue depth and the bank's equivalence proof*
     - top
     - placement
     - -41.2
     - -115.1
     - not run
     - not run
     - not run
     - 5,101
   * - *Partition timing on extracted wires*
     - crossbar
     - routed, ECO, GDS
     - -59.6 (sign-off: -37.6 inputs, -30.2 outputs)
     - -51,142
     - +1.2 SS, -1.2 FF (sign-off -2.9 FF)
     - 0
     - 0 router
     - 9,607
   * - *Partition timing on extracted wires*, output registers moved
     - crossbar
     - global route
     - -389.2
     - -178,333
     - -3.5 SS, -10.4 FF
     - 0 (58% of the die over capacity)
     - not run
     - 9,534
   * - *Partition timing on extracted wires*, earlier placement with corner relief
     - bank
     - routed, ECO
     - +0.9
     - 0
     - +21.2 SS, +10.2 FF
     - 0
     - 5 router
     - 8,129
   * - *Partition timing on extracted wires*, eight-entry read queues
     - bank
     - routed, ECO, GDS
     - +4.7 (sign-off slack +6.6)
     - 0
     - +15.2 SS, +9.2 FF
     - 0
     - 2 router
     - 8,262
   * - *Partitions closed on extracted wires*
     - bank
     - routed, ECO, GDS
     - +3.9
     - 0
     - +25.6 SS, +8.1 FF
     - 155 (global route, before repair)
     - 0 router
     - 8,205
   * - *Partitions closed on extracted wires*
     - crossbar
     - routed, ECO, GDS
     - -0.1 (sign-off slack +1.0)
     - -0.1
     - +0.9 SS, +4.4 FF (sign-off +1.9)
     - 0
     - 0 router
     - 9,464
   * - *hos_top: clock trunk, global route and the first detailed routes*, tree builder alone
     - top
     - clock tree, global route
     - -223.9 tree, 11,383-track overflow at global route
     - -5,783
     - 6,902 hold cells
     - 11,383
     - not run
     - 5,550
   * - *hos_top: clock trunk, global route and the first detailed routes*, stations in the lowest 100 um
     - top
     - detailed route, stopped
     - -164.3 global route
     - -10,018
     - -3.2 FF
     - 4
     - 76,009 router
     - 6,087
   * - *hos_top: clock trunk, global route and the first detailed routes*
     - top
     - routed with violations, GDS
     - -153.9 global route (sign-off -102.2)
     - -3,888 (sign-off)
     - sign-off -10.3 SS, -10.8 FF; shift -329.6
     - 12
     - 24,905 router
     - 6,087
   * - *Whole sign-off runs of the first full pass*
     - bank
     - whole sign-off, SIGNOFF PASS
     - +4.7 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 8,145
   * - *Partition hold: input budgets and scan chains by clock gate*, tree stage
     - bank
     - clock tree
     - +1.0
     - 0
     - +16.6 SS, +6.0 FF; 1,045 hold cells
     - not run
     - not run
     - 7,883
   * - *Partition hold: input budgets and scan chains by clock gate*, tree stage
     - crossbar
     - clock tree
     - -72.2 (channel inputs at 190 ps inside)
     - -83,599
     - +0.5 SS, +0.2 FF; 991 hold cells
     - not run
     - not run
     - 8,731
   * - *Channel transport and the crossbar's shape*, partitions
     - bank
     - routed, extracted
     - -1.6
     - -1.6
     - +29.6 SS, +10.5 FF; 1,769 hold cells in all
     - 0
     - 0 router
     - 8,050
   * - *Channel transport and the crossbar's shape*, partitions
     - crossbar
     - routed, extracted
     - +10.1
     - 0
     - +7.4 SS, +6.3 FF; 1,847 hold cells in all
     - 0
     - 0 router
     - 8,636
   * - *Channel transport and the crossbar's shape*, repair on the corridor
     - top
     - global route
     - -173.3 (bank 0's commit bus)
     - -15,707
     - -27.1 FF
     - 21,308, then 0
     - not run
     - 4,900
   * - *Channel transport and the crossbar's shape*, deciding run
     - top
     - global route, then detailed route
     - +10.1
     - 0
     - -7.6 FF before the repair on extracted wires
     - 0
     - 276 router (72 at the partitions' pins)
     - 4,997
   * - *Channel transport and the crossbar's shape*, partitions with pins 0.24 um deep
     - bank
     - routed, extracted; sign-off slack
     - -0.6 (sign-off +1.2)
     - -0.6
     - +26.5 SS (sign-off +9.0 FF)
     - 0
     - 0 router, 0 DRC (sign-off)
     - 7,924
   * - *Channel transport and the crossbar's shape*, partitions with pins 0.24 um deep
     - crossbar
     - routed, extracted; sign-off slack
     - +8.4 (sign-off +13.1)
     - 0
     - +13.2 SS (sign-off +5.3)
     - 0
     - 0 router, 0 DRC (sign-off)
     - 8,667
   * - *Channel transport and the crossbar's shape*, final top
     - top
     - routed, extracted, GDS
     - -0.5 (flat +17.1)
     - -0.5
     - +7.0 SS, +4.3 FF (flat +5.2 FF)
     - 0
     - 0 router
     - 5,160
   * - *Revision B0: the arbiter ECO*
     - bank
     - ECO to GDS
     - -0.6 (sign-off +2.0)
     - -0.6
     - sign-off +9.0
     - 0
     - 0
     - 7,933
   * - *Top: the banks' feed points, and a post-route ECO stage*
     - top
     - routed, post-route ECO, extracted, GDS
     - +10.0 (sign-off +5.5, flat +17.1)
     - 0
     - +11.2 SS, +9.1 FF (sign-off +4.5, flat +5.4 FF)
     - 0
     - 0 router
     - 5,115
   * - *Top clocks at both corners: low-threshold root delay and a second trim pass*
     - top
     - routed, post-route ECO, extracted, GDS
     - +12.0 (sign-off +3.6)
     - 0
     - +21.0 SS, +7.6 FF (sign-off +6.5)
     - 0
     - 0 router
     - 5,352
   * - *Sign-off from an empty build folder*
     - top
     - whole sign-off runs of both revisions
     - +3.6 (flat +17.1)
     - 0
     - +6.5 FF (flat +3.4 FF, +0.3 FF in the shift mode)
     - 0
     - 0 router, DRC and LVS pass
     - 5,139
   * - *Bank hold cells: the SRAM clock pins tapped at their measured lead*
     - bank
     - routed, extracted, GDS; whole sign-off run
     - +0.7 (sign-off +3.0)
     - 0
     - +25.9 SS, +9.5 FF (sign-off +9.5); 627 hold cells
     - 0
     - 0 router, DRC and LVS pass
     - 7,909.8
   * - *Top post-route ECO: clock match on extracted wires, a thin shift-mode hold, a slew*
     - top
     - routed, post-route ECO, extracted, GDS
     - +3.9 (sign-off +1.3, flat +7.0)
     - 0
     - +12.0 SS, +9.8 FF (sign-off +7.1; flat +5.4 FF, +2.6 FF in the shift mode)
     - 0
     - 0 router
     - 5,250.9
   * - *Release run*
     - top
     - whole sign-off runs of both revisions, one make signoff
     - +1.3 (flat +7.0)
     - 0
     - +7.1 FF (flat +5.4 FF, +2.6 FF in the shift mode)
     - 0
     - 0 router, DRC and LVS pass
     - 5,038.0
   * - *Release 1.1: three attempts at the die area*
     - crossbar (attempt 2, 5,000 x 241)
     - final database, flow reports after fill
     - +7.7
     - 0
     - +14.2 SS, +10.5 FF
     - 0
     - 0 router
     - 8,829.9 (50.3%)
   * - *Release 1.1: three attempts at the die area*
     - top (attempt 2)
     - global route; detailed route stopped after 7 iterations
     - -42.8 at global route
     - -467.6
     - +4.1 SS, -1.6 FF at global route
     - 1
     - 5,483 router (stopped)
     - not measured
   * - *Release 1.1: three attempts at the die area*
     - crossbar (attempt 3)
     - final database, flow reports after fill
     - -30.9
     - -834.8
     - +19.9 SS, +5.4 FF
     - 0
     - 0 router
     - 9,350 (53.2%)
   * - *Release 1.1: three attempts at the die area*
     - top (attempt 3)
     - detailed route
     - -24.2 at global route
     - -91.9
     - +1.0 SS, -3.2 FF at global route
     - 0
     - 0 router
     - not measured
   * - *Release 1.1 run*
     - top
     - whole sign-off runs of both revisions, one make signoff at d201ca2
     - +1.3 (flat +7.0)
     - 0
     - +7.1 FF (flat +5.4 FF, +2.6 FF in the shift mode)
     - 0
     - 0 router, DRC and LVS pass
     - 5,038.0
   * - *Commit rate with the freed slots in two sub-banks*
     - top (RTL)
     - simulator, test=workload with the release pairs: 1.600 commits per cycle before, 2.000 after
     -
     -
     - not run
     - not run
     - not run
     -
   * - *Release 1.2 run*
     - bank B0
     - ECO try 2, every B0 net behind a new register copied, no shared buffers (flow's extraction)
     - -33.3
     - -367.5
     - +10.0 FF
     - not checked
     - not checked
     - not measured
   * - *Release 1.2 run*
     - top
     - release 1.1's post-route ECO on the new bank's views, sign-off slack and electrical checks
     - +7.8
     - 0
     - -6.3 FF
     - not checked
     - not checked
     - not measured
   * - *Release 1.2 run*
     - bank
     - whole sign-off runs of both revisions, one make signoff at add64b3
     - +18.8 (B0 +16.5)
     - 0
     - +10.0 FF (B0 +10.0)
     - 0
     - 0 router, DRC and LVS pass
     - 7,858.7 (B0 7,880.6)
   * - *Release 1.2 run*
     - crossbar
     - whole sign-off run, one make signoff at add64b3
     - +13.1
     - 0
     - +5.3 FF
     - 0
     - 0 router, DRC and LVS pass
     - 8,666.8
   * - *Release 1.2 run*
     - top
     - whole sign-off runs of both revisions, one make signoff at add64b3
     - +8.1 (flat +19.5)
     - 0
     - +6.5 FF (flat +5.4 FF, +3.6 FF in the shift mode)
     - 0
     - 0 router, DRC and LVS pass
     - 4,919.0
   * - *Commit rate with the free slots in one sub-bank*
     - top (RTL)
     - simulator, test=workload with the release of one sub-bank: 1.340 allocates per cycle before, 2.000 after
     -
     -
     - not run
     - not run
     - not run
     -
   * - *Commit rate with the free slots in one sub-bank*
     - bank
     - new offers, ECO stage as before, sign-off slack and electrical checks
     - -1.8
     - -6.9
     - +7.3 FF
     - 0
     - not checked
     - not measured
   * - *Commit rate with the free slots in one sub-bank*
     - bank
     - ECO stage takes padding off paths within 10 ps of setup, sign-off slack and electrical checks
     - +12.4
     - 0
     - +9.9 FF
     - 0
     - not checked
     - not measured
   * - *Release 1.3 run*
     - bank B0
     - ECO as in release 1.2 on the new bank (flow's extraction; sign-off slack check +7.4)
     - -3.3
     - -3.3
     - +10.3 FF
     - not checked
     - not checked
     - not measured
   * - *Release 1.3 run*
     - top
     - release 1.2's post-route ECO on the new bank's views, sign-off slack and electrical checks
     - +8.5 (flat +5.8)
     - 0
     - +7.2 FF (flat +1.1 FF, -3.0 FF in the shift mode)
     - not checked
     - not checked
     - not measured
   * - *Release 1.3 run*
     - bank
     - whole sign-off runs of both revisions, one make signoff at 82dbf1b
     - +12.4 (B0 +10.8)
     - 0
     - +9.9 FF (B0 +9.8)
     - 0
     - 0 router, DRC and LVS pass
     - 7,939.9 (B0 7,967.3)
   * - *Release 1.3 run*
     - crossbar
     - whole sign-off run, one make signoff at 82dbf1b
     - +13.1
     - 0
     - +5.3 FF
     - 0
     - 0 router, DRC and LVS pass
     - 8,666.8
   * - *Release 1.3 run*
     - top
     - whole sign-off runs of both revisions, one make signoff at 82dbf1b
     - +8.6 (flat +8.9)
     - 0
     - +9.4 FF (flat +4.2 FF, -0.4 FF in the shift mode)
     - 0
     - 0 router, DRC and LVS pass
     - 5,066.4
   * - *Flat timing: the partitions' clocks matched as the top drives them*
     - top
     - post-route ECO (clock match in context, port margin 14 ps) and final stage on release 1.3's partitions and top database; sign-off slack and electrical checks
     - +9.7 (flat +6.5)
     - 0
     - +7.6 FF (flat +5.4 FF, +2.6 FF in the shift mode)
     - 0
     - 0 router
     - not measured

Design review
=============

The plan was reviewed before any design work by reviews that saw only the
requirements and the plan, each hunting one kind of fault: ordinary operation,
limits and mode changes, and budgets. A second reading of the plan later added
cases 9 to 13, the changes after the first full pass were reviewed again
(cases 14 to 27), and the die outline of release 1.1 once more (cases 28 to
38). Each row gives the failing case, its severity, the fix or the
reason for none, and the bench run or layout run that covers it. Bench runs
are named by their plusargs (``test=NAME``); run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The crossbar's credit loop is five cycles with both sides of each
       partition port registered. Four buffer entries give 4 reads per 5
       cycles per channel, 6.4 records per cycle, and a warp takes five
       cycles against four.
     - high
     - Five entries per channel. The check stage added to the bank lies
       before the read queue, so the loop stays at five cycles.
     - ``test=warps`` (``warps_fixed_sub_banks``,
       ``warps_rotating_sub_banks``) asserts eight records in every
       steady-state cycle of at least 64; ``test=workload`` prints
       ``gather_records_per_cycle`` (8.000), held to at least 7.9 by the
       top's goal.
   * - 2
     - A registered ready can accept commits that the front end cannot
       place: both lanes updating one bank in one cycle, or two allocates
       against one remaining offer.
     - high
     - Two-entry skid buffers with registered readies, at most one commit
       per bank per cycle, and an allocate leaves its buffer only with an
       offer.
     - ``test=conflicts`` (``both_lanes_one_bank``) and ``test=full``
       (``one_free_slot``), each checked against the reference model.
   * - 3
     - Updates have no flow control. Partial updates to one sub-bank fill
       its write queue, and the next update is lost while the ready stays
       high.
     - high
     - A credit per write-queue entry in the front end, spent by every
       commit and returned when the entry leaves the queue.
     - ``test=conflicts`` (``partial_updates_under_gathers``,
       ``a0_write_wait``); the bank pipeline model in Murphi includes the
       credits.
   * - 4
     - The offer refill loop is four cycles, so two offers per bank give
       exactly two commits per cycle with no margin.
     - medium
     - Three offers per bank. The refill was later moved one cycle back for
       timing, which makes the loop five cycles and the capacity 2.4
       allocates per cycle. A refill prefers a sub-bank that no valid offer
       holds and otherwise takes a held one, and the candidate search leaves
       out the two candidates on their way to a refill, so one sub-bank can
       be refilled in every cycle. The three offers stay full wherever a
       bank's free slots lie, one sub-bank included.
     - ``test=workload`` prints ``commit_records_per_cycle``, the lowest
       rate of its balanced phase, its release pairs, in which every freed
       slot lies in two sub-banks of each bank, and its release of one
       sub-bank, in which every free slot lies in one sub-bank of each bank
       (2.000 for all three), held to at least 1.9 by the bench and the
       top's goal; ``test=warps``
       (``allocate_stream``) takes two allocates in 1,024 of 1,024 cycles.
   * - 5
     - The ring crossing does not survive a reset of one domain: a ring
       reset loads the default control value into the core, and a core
       reset can leave the toggles out of step or lose a control write.
     - high
     - The ring-side control register, the toggles and the status shadow
       are reset by the core reset synchronized into the ring domain, and
       control writes are refused while it lasts.
     - ``test=ring_reset`` (``ring_reset``) and ``test=core_reset``
       (``core_reset_one_write``, ``core_reset_two_writes``,
       ``core_reset_write_during``).
   * - 6
     - The rows north of the bank's macros would reach about 70% with the
       write queues there, against 52%.
     - medium
     - Write queues beside their SRAMs, in the channel and the rows next to
       it.
     - The first placed bank measured 50.7% in the north rows and 57.3% in
       the channel (run record *First placed bank*). The queues of the two
       north SRAMs settled in the south half, which is left open.
   * - 7
     - Hold buffers at the SRAM inputs are not budgeted: 264 inputs per
       macro with 50 ps of hold take about 5,280 buffers per bank.
     - medium
     - The SRAM clock pins are to be clocked ahead of the bank's registers
       by a planned skew, with a budget of about 1,000 delay cells per bank.
     - The bank's first clock-tree run (run record *Partition clock trees
       and hold repair*): with the SRAMs clocked about 40 ps early, hold at
       FF on the SRAM pins is +22.0 ps, but hold repair took 4,080 cells,
       mostly on the input ports, against the budget of about 1,000. On
       the routed bank (record *Partitions closed on extracted wires*) the
       SRAM pins keep +30.9 ps at FF, and hold repair took 3,751 cells at
       the tree and 1,156 on the extracted wires. The input ports then
       took least delays outside (record *Partition hold: input budgets
       and scan chains by clock gate*). Counted in the routed layout
       (``make check-hold-cells``), the bank still held 1,881 hold cells,
       1,223 of them before the SRAMs' write data: the SRAMs' clock
       buffers took 73 to 87 ps, so the SRAMs came after the registers'
       mean instead of 40 ps before it. With each SRAM's clock pin tapped
       again from the tree at its measured lead, the bank holds 627 hold
       cells, 21 of them at the SRAMs (record *Bank hold cells: the SRAM
       clock pins tapped at their measured lead*).
   * - 8
     - The first die geometry leaves a 16 um gap between the south strip
       and the bank row, over the 12 um limit.
     - low
     - The die is derived from the partitions' sizes so that every channel
       is at most 12 um (11.77 um between the banks and 11.88 um above the
       strip with the present bank).
     - The floorplan check in CI, which fails on a channel over 12 um.
   * - 9
     - On a full store, allocates fill both lane buffers and hold the single
       ready low, so the updates that would finish the records (and lead to
       their release) can never enter.
     - high
     - Separate allocate and update buffers on each lane, each with its own
       registered ready (``commit_alloc_ready``, ``commit_update_ready``).
     - ``test=full`` (``updates_while_full``) keeps transferring updates
       while allocates wait.
   * - 10
     - An accepted update waiting for a credit can be overtaken by a later
       gather with release, and is then dropped as stale. No port shows when
       an update has reached the bank.
     - high
     - Every update gets a completion on its lane's response port when it
       leaves for the bank. A gather transferred from the cycle of the
       completion on includes it.
     - ``test=stale`` (``overtaken_updates``) gathers with release in the
       cycle of an update's completion.
   * - 11
     - A stale update spends a write credit that never returns, so after
       QUEUE_DEPTH stale updates a sub-bank takes no more writes.
     - high
     - The stale update is queued with a drop mark and leaves the queue
       without an SRAM write, returning its credit.
     - ``test=stale`` (``stale_update_credits``, ``many_stale_updates``).
   * - 12
     - With lane 0 first, an older update on lane 1 can be applied after a
       newer one on lane 0 to the same slot.
     - medium
     - Updates leave in transfer order across both lanes, lane 0 first in a
       tie.
     - ``test=conflicts`` (``lane_order``), the two-lane, two-slot sequence
       of the case.
   * - 13
     - A 6-bit generation wraps after 64 reuses, under a microsecond, and a
       kept stale handle then passes the check.
     - high
     - A 12-bit generation and a 22-bit handle. A handle must not be used
       more than 30,000 cycles after the release of its slot.
     - ``test=wrap`` keeps a stale handle stale across 4,096 reuses of its
       slot; ``test=stale`` (``old_handles``).

Channel transport, clocks and hold
----------------------------------

The first full pass showed that the top does not route or meet timing with
the channels spread over the crossbar's width. The changes that followed
(channel transport, the crossbar's shape, clocks, hold budgets, supply and
scan) were reviewed in two steps: first against the first pass's results, then
from the requirements and the revised specification alone, by a review that
worked the pin, track, timing and area figures through again. Cases 14 to 18
come from the first step, 19 to 27 from the second.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - With all eight channels spread inside a 67.5 um crossbar, about
       2,104 switched bits and 50 control wires cross its middle and its
       east quarter, against about 2,380 free M4 and M6 tracks (90%).
     - high
     - The crossbar is 85.32 um high and 196.56 um wide (72% of 3,002 free
       tracks). Every channel enters where its bank's wires arrive: bank 0
       on the north edge, banks 1 to 3 on the east edge.
     - The specification's cut table (section Crossbar); the crossbar's
       global route, 52.7% of M4 and 55.3% of M6 used, no overflow, and its
       usage map (record "Channel transport").
   * - 15
     - The area budget (6,000 and 6,800 um2) no longer matches the first
       pass's routed 8,205 and 9,464 um2, so the planned cores cannot give
       52% and 50%.
     - medium
     - Cores sized from the routed areas less the hold cells that the new
       budget saves: 130.95 x 163.62 um and 196.56 x 85.32 um.
     - ``make check-utilization`` on the final layouts.
   * - 16
     - A register stage on the channels starves the crossbar if the credit
       return is registered too (a seven-cycle loop, 6.9 records per cycle
       with six entries).
     - medium
     - Only the channel data would be registered, with six entries and a
       latency of exactly 10. The corridor meets timing at global route, so
       the stage is not taken and the latency stays 9.
     - The top's global route (record "Channel transport"); the patch and
       its bench figures stay in ``runs/patches``.
   * - 17
     - With a clock mismatch of 40 ps, a crossbar input from bank 0 gets
       25 + 2 - 40 = -13 ps of least delay outside, which needs 1,400 to
       2,400 hold cells in the crossbar.
     - medium
     - The mismatch counted is the one the shared trunk leaves between two
       partitions (20 ps), which gives 23 ps outside; an input's delay goes
       in once, ahead of its fan-out.
     - The hold-budget record; flat timing of the hold paths at FF.
   * - 18
     - A top wire of 333 ps covers about 200 um, while bank 3's channel pins
       lie about 300 um from the crossbar's east edge.
     - medium
     - Each channel's shares come from the placed paths: 140 ps in the bank,
       190 ps in the crossbar and 549 ps for the top wire.
     - The partition budget file; the top's setup on bank 3's channels at
       global route (480 ps of top wire, +146 ps).
   * - 19
     - The 11.8 um channel over the crossbar must carry the commit and
       request buses of banks 0 and 1 (about 770 wires) and the part of
       bank 1's channels that lies over the crossbar, against about 415
       horizontal tracks.
     - high
     - The buses rise from the strip under bank 1 and run on M6 over the
       banks. The global router chooses the layers; the run judges it.
     - The top's global route and usage map (record "Channel transport").
   * - 20
     - Both partitions took 70% outside on the channel, so their own
       sign-offs allowed 243 ps each and only 393 ps of top wire, while
       bank 3's wire needs about 480 ps.
     - high
     - The shares of the channel add up to the period less the uncertainty
       (140, 549 and 190 ps), in both partitions' constraints and sign-off
       configurations.
     - The partition budget file; each partition's sign-off port budgets.
   * - 21
     - The die is 2.09:1 against about 2.2:1, and 7.9% over the die-area
       goal of the outline at RTL freeze.
     - medium
     - None for the ratio: a 2.2:1 die with these cores is 158,300 um2, and
       the aspect stays within 2.0 to 2.4. The area is listed as pending
       with its derivation.
     - The floorplan check's aspect rule; the top's sign-off goal.
   * - 22
     - Banks and crossbar placed off the top's track grid put their pins
       off the top's tracks.
     - medium
     - Banks step by 144.72 um (335 x 0.432) and the crossbar's lower edge
       sits at 6.528 um (34 x 0.192), so M4, M5 and M6 pins lie on the
       top's tracks.
     - The top's floorplan script; the detailed route's pin access.
   * - 23
     - 2,112 gather pins on 196.56 um and 1,608 east pins on 85.32 um leave
       no room for two tracks a pin.
     - medium
     - One pin on every free track that the count needs: 2,112 of about
       3,750 free M5 tracks, and 1,608 of 3,002 M4 and M6 tracks.
     - The crossbar's floorplan script, which fails when a side has fewer
       tracks than pins; its detailed route.
   * - 24
     - Hold at partition inputs has no budget, and the crossbar's credit
       register drives bank 0's port register across 12 um.
     - medium
     - The budget file gives every input's least delay outside (23 ps from a
       partition, 4 ps from the top), and the top matches every
       partition's registers to its own mean with a trim step.
     - The budget file; ``make check-clock``; flat timing at FF.
   * - 25
     - The top's chains mix the ring and core trees, whose insertion
       delays differ by hundreds of ps in the shift mode.
     - medium
     - Chains keep to one tree, with a lockup latch where a chain must
       change trees, and the ring tree is delayed to the core's mean.
     - ``make scan-sim-hos_top`` and ``scan-lockup-bad-case``; shift-mode
       hold at sign-off.
   * - 26
     - Figures disagree: the area table against the outline, and 3,474
       repeaters on 1,608 nets against 1,602 channel wires.
     - low
     - One set of figures from the outline. The 1,608 nets are the 1,602
       channel wires and six credits.
     - This specification.
   * - 27
     - Synthesis could merge the two allocator copies, which have the same
       inputs and state.
     - low
     - None needed: both copies stand in every netlist (64 eligibility
       flops each).
     - The synthesized netlist of the crossbar.

Release 1.1: the die outline
----------------------------

Release 1.0 missed the die-area goal with an 85.32 um crossbar that carried
every channel's spread inside. The plan for release 1.1 keeps the banks and
moves the spread of banks 0 and 1 to the top, so that the crossbar fits in the
height that the goal leaves. Finding 14 of the plan's third round is row 28.
The revised specification (sections Channel transport, Crossbar and Die
outline, with the port budgets) was then reviewed by a review that saw only
the requirements and that specification, and worked ten cases through it:
rows 29 to 38. Where a row's fix changed the specification, the
specification carries it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The first draft of the plan after release 1.0 moved the die-area goal
       to the released outline (about 156,600 um2). Both tops would then
       pass because the goal had moved, while the plan's own answer to the
       crossbar's cut (the top spreads the channels of banks 0 and 1, and
       the crossbar stays near 67.5 um) had never been laid out.
     - high
     - The goal stays 145,116 um2. Release 1.1 lays out that answer with the
       banks unchanged and a crossbar core of 241 rows, and a third attempt
       follows from the second's measured cause (specification, Attempts at
       the area goal).
     - The crossbar's cut table (specification, Crossbar); the crossbar's
       global route and the top's global route, with setup at SS on the
       channels of banks 0 and 1 (record *Release 1.1: three attempts at
       the die area*); the goals check of both tops at sign-off (record
       *Release 1.1 run*).
   * - 29
     - The outline's parts did not add up: four banks and three 11.61 um
       channels in 2.16 um margins make 571.59 um, not 571.968 um; the
       crossbar's die may be 67.247 um tall, not 67.33 um; the raise under
       it was given as 4.4 um against 4.368 um; 2.26:1 was called about
       2.3:1.
     - low
     - The Die outline section rounds the core up to the partitions' 0.432
       um grid (567.648 um); section Attempts at the area goal gives 67.247
       um, and the Floorplan section the 4.368 um raise (eight rows of
       buffers, then the 0.192 um grid) and each outline's ratio against
       the plan's about 2.2:1.
     - The top's floorplan stage, which prints the die and channels it
       builds (571.968 x 253.53 um, channels 11.61 and 11.832 um); ``make
       check-floorplan``.
   * - 30
     - The area table (6,000 and 6,800 um2 at 52% and 50%) and the outline
       (7,905 and 8,364 um2) differ by a quarter to a third, so one of them
       cannot size the cores.
     - medium
     - The area table keeps the first plan's figures and says so; the
       outline is sized from routed areas, and the crossbar's width from
       its own first layout at 241 rows (8,929 um2).
     - ``make check-utilization`` on the routed partitions (crossbar 50.3%
       in the second attempt).
   * - 31
     - The cut table counted 520 and 780 east-channel bits where the
       formula gives 526 and 789, and only the middle and the east quarter,
       while the cut peaks at the boundary of groups 4 and 5 (1,694 wires,
       74%). The about 50 control wires may be 150 to 190 (78 to 80%).
     - medium
     - The table is corrected and gives the 5/8 line. The control count is
       marked as an estimate, and the crossbar's global route decides.
     - The crossbar's global route at 241 rows: no overflow, M4 58% and M6
       61% used, tightest tile 117%; its detailed route with no violation
       (second attempt).
   * - 32
     - The spread's track table plans every line at about 100% of the
       tracks (809 wires on 807 at x = 100 um, 1,234 at x = 180 um), and
       leaves out the clock trunk, the registers in the gap and the M7
       verticals that a wire needs to reach M6 over a bank and come back.
     - high
     - None for the second attempt, which ran as planned and failed there:
       its detailed route stopped at 5,483 violations in the gap and over
       bank 1's south edge between x = 150 and 225 um. The third attempt
       took bank 1's 412 wires off that line; its top then routed clean, and
       its crossbar missed setup, utilization and its hold cells. The
       release keeps the first attempt's outline.
     - The top's global route usage map and detailed route (record
       *Release 1.1: three attempts at the die area*).
   * - 33
     - The longest spread wire, routed with its climb to M6, is nearer 300
       um than 188 um, about 100 to 120 ps at SS against its share of 419
       ps, and the bank's timing view was closed at a lighter load than the
       pin then sees.
     - note
     - None needed for setup; the top's timing uses the real load.
     - Top setup at SS on the channels of banks 0 and 1 at global route;
       ``make flat-timing``.
   * - 34
     - The least delay outside of the crossbar's channel inputs (23 ps)
       takes a BUFx4 output buffer while the channels leave the bank from
       BUFx12f drivers, and does not take off the early derate of the
       launching bank's own tree, so at FF the real least delay may be
       about 10 ps lower.
     - medium
     - Not changed in this release: the budget file's base stays, and the
       check that it holds is the flat timing of the whole top on extracted
       wires, which release 1.0 passed with +5.4 ps of hold at FF. Listed
       among the open items until a derivation with the real driver and
       derate replaces the figure.
     - ``make flat-timing`` and ``make flat-timing-b0`` (hold at FF and SS,
       both modes).
   * - 35
     - The hold-cell budgets are not derived per kind of input, and it is
       not said whether a port buffer grown into a delay cell counts.
     - low
     - The count excludes port buffers turned into delay cells and prints
       them apart (898 in the crossbar's second attempt); the budgets stay
       the specification's own round figures.
     - ``make check-hold-cells`` (and its fault run).
   * - 36
     - The east edge holds 1,072 pins on about 1,141 slots at one pin every
       second track (94%); data bits 0 to 127 do not all lie in the west
       half; the crossbar's x origin on the top's grid is not stated.
     - low
     - The floorplan places each edge's pins on free tracks and fails when
       there are fewer tracks than pins; the crossbar stands at x = 2.16 um
       (45 M5 pitches), on the partitions' 0.432 um grid.
     - The crossbar's floorplan stage; its detailed route with no violation
       at the pins.
   * - 37
     - Bank 3's corridor takes about 350 ps against a share of 419 ps, and
       the derate table charges that crossing 66 ps, which may leave only a
       few ps.
     - medium
     - None: the corridor is release 1.0's, which signed off. In the second
       attempt's global route the ten worst setup paths at SS (worst -42.8
       ps) run from commit inputs to the top's own registers; the paths
       from bank 3 were not listed apart.
     - Top setup at SS on the paths from bank 3 at global route and at
       sign-off.
   * - 38
     - Smaller figures disagree: "534 wires with the credits" against 534
       outputs and two credit inputs; the crossbar's 28,000 planned cells;
       the top wire shares take the clock uncertainty off twice.
     - low
     - The channel text counts 534 outputs and two credits. The cell counts
       in the level table are the first plan's; synthesis gives 30,381
       cells for the crossbar. The double count of uncertainty is
       pessimistic and stays.
     - This specification; the synthesis log.

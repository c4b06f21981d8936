Design review
=============

The plan was reviewed before any design work by reviews that saw only the
requirements and the plan, each hunting one kind of fault: ordinary operation,
limits and mode changes, and budgets. A second reading of the plan later added
cases 9 to 13. Each row gives the failing case, its severity, the fix or the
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
     - Three offers per bank in different sub-banks. The refill was later
       moved one cycle back for timing, which makes the loop five cycles and
       the capacity 2.4 allocates per cycle.
     - ``test=workload`` prints ``commit_records_per_cycle`` (2.000), held
       to at least 1.9 by the top's goal; ``test=warps``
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
       the tree and 1,156 on the extracted wires. Open: the input ports
       carry no minimum delay outside, which is most of the cells.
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

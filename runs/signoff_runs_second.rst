Sign-off runs of the second pass
================================

The layouts of the channel transport (partitions from the scripts of commit
``baea873``, the top from those of commit ``124b6f4``) went through the
sign-off command as below. Whole runs were made one at a time where the
session's time allowed; the crossbar's timing audit alone takes about three
hours, so it had partial runs only. ``--record`` wrote the whole runs'
figures to ``runs/signoff.csv``.

Bank
----

Whole run, 41 minutes: 26 checks pass and one fails::

  FAIL  sdc          19 of 20 items passed, 615 s
        fail unmatched: 1 tighter limits bind nothing: [[timing.port]] channel_[vsgltd]* matches no port
  PASS  slack        36 of 36 items passed, 643 s
  PASS  ir           2 of 2 items passed, 2174 s
  figures: setup_slack_ns=0.001226 hold_slack_ns=0.008994 ir_drop_pct 0.339 power_mw=50.196

The sign-off port entries named the channel buses with a bracket class,
which the command does not read as one. They now name each bus (commit
``5b257ba``), and ``--only sdc`` then passes 20 of 20 in 28 minutes. Every
check has passed on this layout, but over two runs; a whole run in one piece
is still to be made. An earlier ``--only slack`` had found the shift mode's
hold 0.9 ps short at one input, before the shift constraints took the least
input delays (commit ``ece75a3``); with them it passes 36 of 36.

Crossbar
--------

``--only slack`` (12 minutes) passes 30 of 30: setup +13.1 ps, hold +5.3
ps. Before the shift constraints took the least input delays it found hold
13 ps short on 1,230 entry inputs at FF in the shift mode. ``--only``
electrical, routing, drc, lvs, ir, placement, grid, power, parasitics and
corners (29 minutes) pass 10 of 10; the drop is 1.043% on VDD and 0.975% on
VSS. The function checks, crossings and the timing audit (sdc, constrained,
exceptions, clocks) were not run on this layout.

Top
---

Three earlier whole runs ended early. The first stopped in its netlist
checks, because the lockup latches' output nets had the latches' own names,
which the netlist reader refuses (fixed in commit ``6c4dea2``). The second was
stopped when CI's early run refused the shift mode's first exception, which
also cut the hold of the ring input ports (commit ``5b257ba``). The third was
ended by the machine's memory, with partial runs of the partitions beside it.

The fourth run, on the layout of commit ``124b6f4`` with the constraints of
commit ``5b257ba``, gave after 85 minutes::

  PASS  design, size, structure, equiv, rtl, bench, coverage, crossings,
        placement, gatesim, grid, mutants, power, macros, parasitics, corners
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 153 pins over; worst gather_valid_copy[1]$_DFF_P_/SE 0.468 ns (at most 0.32)
        fail slew/func/FF: 29 pins over; worst u_xbar/in_data[782] 0.2491 ns (at most 0.1917)
  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.000471 ns, commit_valid[1] to u_commit.g_lane[1].u_alloc_buffer.entry_valid[0]$_DFF_P_/D
        fail hold/shift/FF: -0.001027 ns, the same end
  FAIL  lvs          7 of 8 items passed: nothing fails under the pending row hos_top:lvs
  FAIL  drc          3 of 4 items passed: nothing fails under the pending row hos_top:drc

LVS and DRC failed only because their rows were still on the pending list;
both rows are removed. The static drop in the run's voltage map is 2.56% on
VDD (17.9 mV) inside bank 1's outline. The routing check and the timing audit
had not reported when this record was written.

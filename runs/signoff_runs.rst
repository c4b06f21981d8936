Whole sign-off runs of the first full pass
==========================================

One whole run of the sign-off command at each level, in both modes and at the
slow, typical and fast corners, each alone on the machine with 6 to 8 cores
(``signoff run signoff/LEVEL.toml --record``). Their figures are in
``runs/signoff.csv``. A check marked ERROR could not finish, which counts as
a failure.

Crossbar
--------

Layout of commit ``b5091fc``, 78 minutes. 22 checks pass, among them slack
(setup +1.0 ps, hold +1.9 ps), electrical, routing, DRC, LVS, IR drop
(0.534%, 3.7 mV), equivalence, gate-level simulation, coverage and mutants.
The timing audit behind four checks did not end::

  ERROR sdc          0 of 1 items passed, 4887 s
        error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR exceptions   0 of 1 items passed, 4887 s
  ERROR clocks       0 of 1 items passed, 4887 s
  ERROR constrained  0 of 1 items passed, 4887 s
  SIGNOFF FAIL hos_xbar (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions

The audit pairs the crossbar's 26,000 endpoints, most of them the five buffer
entries behind each of its 2,136 input bits. It runs again with six times
the time-outs (``patience = 6``).

Bank
----

The whole run was made on the bank's layout before the gap between its
stacked SRAMs (record *Partition timing on extracted wires*), in 42 minutes.
25 checks pass, among them slack (+6.6 ps, +9.0 ps), DRC, LVS, IR drop
(0.324%, 2.3 mV), equivalence, coverage and mutants. Routing failed on the
two M4 markers that the gap has since removed, and the clock check on the
skew of its port registers::

  fail port_skew/func/SS/clk: 0.13033 ns (at most 0.04545), lookup_row[56]$_DFF_P_/CLK at 0.4628, mean 0.3324; 33 of 1033 port registers over
  SIGNOFF FAIL hos_bank (not signed off): 25 passed; failed: clocks, record; open: routing

On the present layout the registers' own spread is 50.2 ps at SS
(``make check-clock``), 34.8 ps above their mean at most.

Top
---

Layout of commit ``a3af944`` with its 24,905 router violations, in 89
minutes. 21 checks pass, among them the timing audit (sdc, constrained,
exceptions and clocks), equivalence, gate-level simulation, coverage,
mutants, the bench goals, placement and the grid. The rest fail::

  FAIL  crossings    2 of 3 items passed
        fail unlisted/func: 200 crossings with no [[crossing]] entry: scan_in[30] (asynchronous) to u_xbar.scan_in[6] (clk), ...
  FAIL  electrical   6 of 13 items passed
        fail slew/func/SS: 57 pins over; worst rebuffer13486/A 0.5332 ns (at most 0.32), station1891/A 0.5034 ns (at most 0.32)
        fail port_buffers: 2114 ports meet logic with no buffer or pad between: commit_update[0], ...
  FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.10216 ns (at least 0), u_bank3/channel_data[510] to u_xbar/in_data[2046]; 159 of 14392 endpoints miss
        fail hold/func/FF: -0.010824 ns (at least 0), commit_data[323] to u_commit.g_lane[1].u_alloc_buffer.g_entry[0].entry_data[67]$_DFF_P_/D; 85 of 14267 endpoints miss
        fail hold/shift/SS: -0.32958 ns (at least 0), u_ring_node.out_data_q[24]$_DFF_P_/QN to u_commit.bank_commit_alloc[3]$_DFF_P_/SI; 562 of 14423 endpoints miss
  FAIL  routing      4 of 46 items passed          (28,166 router markers)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 5.1894 % (at most 1.5), 36.3 mV at u_xbar (130.14, 31.624)
  FAIL  lvs          6 of 7 items passed            (262 shorts)
  FAIL  drc          3 of 13 items passed           (4,264 markers)
  FAIL  levels       0 of 2 items passed
  SIGNOFF FAIL hos_top (not signed off): 21 passed; failed: crossings, routing, ir, drc, lvs, slack, electrical, levels

The crossings were then listed (ring toggles as synchronizers, the held data
as qualified, the scan inputs as static in the functional mode), and
``--only crossings`` passes 6 of 6. The IR drop sits in the crossbar, which
the top feeds from its M7 straps through the crossbar's M6 pins only; the
crossbar's own run, fed at those pins, reads 0.534%.

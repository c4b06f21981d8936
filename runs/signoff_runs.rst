Whole sign-off runs of the first full pass
==========================================

We ran the whole sign-off once at each level, in both modes and at the slow,
typical and fast corners, each run alone on the machine with 6 to 8 cores
(``signoff run signoff/LEVEL.toml --record``). The runs wrote their figures
to ``runs/signoff.csv``. A check marked ERROR could not finish, which counts
as a failure. The bank passes. The crossbar passes every check over two runs
but not in one, and the top fails.

Crossbar
--------

The crossbar's run took 78 minutes on the layout of commit ``b5091fc``. 22
checks pass, among them slack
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
entries behind each of its 2,136 input bits. Run again alone with six times
the time-outs (``patience = 6``, ``--only sdc,exceptions,clocks,constrained``),
it took 174 minutes and passes::

  PASS  exceptions   3 of 3 items passed, 10407 s
  PASS  clocks       10 of 10 items passed, 10410 s
  PASS  constrained  19 of 19 items passed, 10410 s
  PASS  sdc          20 of 20 items passed, 10417 s

Every check of the crossbar has therefore passed on this layout, but in two
runs. A single whole run with the longer time-outs (about four hours) has not
been made, so the crossbar is not signed off.

Bank
----

The bank's run on its present layout (commit ``b5091fc``) took 39 minutes and
passes::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed   (the deck ran on 45 of the die's 221 windows)
  SIGNOFF PASS hos_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack is +4.7 ps and hold slack +8.8 ps, the IR drop 0.310% (2.2 mV),
the clock latency 357 ps with 47.9 ps of skew and 28.4 ps at the port
registers. The project's own utilization check still fails on it (57.8%
against 52%), so the bank is not signed off as the statement of work
defines it.

An earlier run on the layout before the gap between the stacked SRAMs
(record *Partition timing on extracted wires and the bank's last route
violations*) passed 25 checks. Routing stayed open on the two M4 markers
that the gap has since removed, the clock check failed on 33 port registers
up to 130 ps late at SS, and the record check ended in an error because
``runs/signoff.csv`` had no row for the bank yet::

  fail port_skew/func/SS/clk: 0.13033 ns (at most 0.04545), lookup_row[56]$_DFF_P_/CLK at 0.4628, mean 0.3324; 33 of 1033 port registers over
  SIGNOFF FAIL hos_bank (not signed off): 25 passed; failed: clocks, record; open: routing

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

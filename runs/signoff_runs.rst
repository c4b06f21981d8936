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

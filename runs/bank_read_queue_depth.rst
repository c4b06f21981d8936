Read-queue depth and the bank's equivalence proof
=================================================

The warp stream of the testbench lost throughput twice. With the crossbar's
credit counted one cycle late in the bank, the loop through the crossbar was
six cycles for five buffer entries, and sort_ready fell in one cycle of six
(5.334 records per cycle in the workload). The bank now spends a returned
credit in the cycle it arrives. With that fixed, a warp stream that reads the
same eight sub-banks in every cycle still lost one cycle in three, because
the read-queue credit loop is seven cycles and the read queues had four
entries. Six entries closed it, and the read queues got a depth of their own
(READ_QUEUE_DEPTH), separate from the write queues.

At six entries the equivalence of the synthesized bank with its RTL no longer
closed. The proof ended undecided in every mode we tried::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Pointers that wrap at six have two values that no reset reaches, and the
synthesized logic is free to treat them differently from the RTL. At eight
entries the same job proved the netlist equal in about 20 s, so the read
queues have eight entries.

==================================  ===========  ===========  ===========
                                    4 entries    6 entries    8 entries
==================================  ===========  ===========  ===========
Warp stream, fixed sub-banks        92 of 138    all          all
Workload, records per cycle         8.000        8.000        8.000
Synthesis against the RTL           not run      undecided    equivalent
Bank cells after synthesis          40,596       40,596       41,313
Bank placed worst slack             not run      +36.3 ps     +26.7 ps
Bank utilization                    not run      51.8%        52.7%
Top placed worst slack              not run      -5.7 ps      -41.2 ps
==================================  ===========  ===========  ===========

The top's three failing endpoints are its scan_out ports in the functional
mode, which carry a bank's last chain flop (in bank 3 that flop also drives
stale_update) to the north edge. The placed netlist of the bank is proved
equal to the synthesized one register by register, and the synthesized one
to the RTL. Timing is at SS with ideal clocks and placement estimates.

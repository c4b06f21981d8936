Bank: table-read stage before the handle check
==============================================

The first synthesis of the bank missed the clock on the generation check. A
request's slot register selected one of 256 twelve-bit generations (the select
net drives 192 pins), and in the same cycle the result was compared with the
request's generation, forwarded in channel order to channel 1 and the commit,
and turned into the stale flag, the queue writes and the generation update.
Repair in layout cannot shorten a path of that depth. The worst path in the
report was::

  Endpoint stale_update$_SDFF_PP0_/D, slack -143.8501
  Startpoint request_slot_q[10]$_DFF_P_/CLK, rising edge of clk

Fix
---

We added one register stage between the port registers and the check. The
table is read in the port-register cycle, and the state and generation of the
addressed row in each of the four sub-banks are registered with the request
and commit fields. The sub-bank is selected, the handles are compared and the
queues are written in the next cycle. Each port has its own row register per
sub-bank, so a select drives 64 entries. A release is written into the table
one cycle after its check, so the check treats a slot released in the two
cycles before as stale. Allocates still set the slot's state in the
port-register cycle, which keeps the offer refill at one cycle.

With the check fixed, the report's worst path became the offer candidate
search (offer_slot to candidate_row, -42 ps). We split that search over two
cycles (lowest free row within each block of eight rows, then the lowest
block) and gave the table read of the candidate's generation its own copy of
the row register.

The bank's latency grows by one cycle. A request in the port register in
cycle t is on the channel outputs in cycle t+4, and a request transferred at
the top in cycle 0 reaches the pins in cycle 9.

Results
-------

Both runs use the synthesis script at the slow corner with the functional
constraints. The report's slack leaves fan-out buffering to layout, and the
estimate includes it. Both rest on the SRAM's typical-only view.

==========================  ========  ========  =======  ===========  ============
Run                         Cells     Flops     Area     Slack,       Slack,
                                                (um2)    report (ps)  estimate (ps)
==========================  ========  ========  =======  ===========  ============
before (first synthesis)    38,408    9,217     11,967   -144         -29
after                       40,197    9,954     12,221   -39          +3
==========================  ========  ========  =======  ===========  ============

The check stage added about 700 flops: the commit's data and mask in the check
stage (behind a clock gate), the per-sub-bank table read of three ports, and
the row copies. The check no longer appears among the five worst paths of the
report. The worst path now is the offer refill, which the first synthesis's
estimate had already named::

  Endpoint u_offers.port_slot[16]$_SDFF_PP0_/D, slack -39.1553
  Startpoint u_offers.offer_slot[7]$_SDFFE_PP0P_/CLK, rising edge of clk
     92.9225   245.5299 v     46    38.5279   143.6272  _51094_/B -> Y (AND2x2_ASAP7_75t_SL) _16818_

  Path from u_offers.offer_slot[14]$_SDFFE_PP1P_/QN to u_offers.port_slot[16]$_SDFF_PP0_/D:
  starts at 0.000, arrives at 849.025, is needed at 852.251, slack 3.226

The offer registers feed both the candidate search and the refill, and the
decode of an offer's sub-bank drives 46 pins before the refill logic starts.
A separate copy of offer_slot for the search would take that load off the
refill path. It has not been tried.

Checks
------

The changed RTL was linted with Verilator (-Wall) and gave the same warnings
as before (package constants unused in the bank, scan_in unused). A smoke
testbench of the bank, run in the simulator with three seeds, covered
allocates, full and partial updates, gathers on both channels with their
latency, releases followed by stale gathers and updates in the same, the next
and the second cycle, both channels releasing one handle, credits, offers and
a reset in mid-traffic with an access in the first cycle after it. It passed,
and it failed when either of the two release forwardings was removed.

Not checked: the netlist was not proved equivalent to the changed RTL, the
top-level testbench was not run against the new latency, and no layout was
run. The top's credit counts assume the old queue timing only through
QUEUE_DEPTH, and the longer loop from a credit spent to the entry leaving
was not measured for throughput.

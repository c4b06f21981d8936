Bank hold cells: the SRAM clock pins tapped at their measured lead
==================================================================

This is the third attempt at the specification's hold-cell budget of about
1,500 cells per bank. The first (record *Partition hold: input budgets and
scan chains by clock gate*) took the bank from about 4,900 to about 1,770; the second, a
trial of smaller input budgets, gave 1,442 by the flow's counts and was not
kept (record *Sign-off from an empty build folder*, section Hold cells).

Counting
--------

The earlier figures were the flow's repair counts from the logs. They miss
the hold buffers that setup repair inserts (its log says "Inserted 268 hold
buffers" at the clock tree stage of the bank), and they count buffers that
repair removes against the ones it adds. ``make check-hold-cells`` now
counts the cells in the routed layout by name (hold repair's ``hold<N>``
and the flow's ``input_delay<N>``) with ``scripts/count_hold_cells.py``,
against 1,500 per bank and 2,500 in the crossbar; port buffers that hold
repair turns into delay cells stand in every layout and are listed apart.
Its bad case names the crossbar's repair buffers as hold cells and fails
(``make check-hold-cells-bad-case``: 10,708 against 2,500). On the layouts
of the record *Sign-off from an empty build folder* (commit ``6b56986``
scripts) it gives::

  FAIL hos_bank hold cells: 1881 against at most 1500
  PASS hos_xbar hold cells: 2475 against at most 2500

so the bank held 1,881 hold cells, not 1,588.

Cause
-----

``make hold-cell-loads`` (``scripts/hold_cell_loads.tcl``) follows each
hold cell forward through its chain to the first other load. On the same
bank:

==========================  ==============  ==============
First load                  Before          After
==========================  ==============  ==============
SRAM write data (wd_in)     1,223           21
SRAM address, enable        3               0
register D                  276 + 72 input  316 + 45 input
register SI (scan)          189 + 1 input   202 + 1 input
other logic                 117             42
all                         1,881           627
==========================  ==============  ==============

Two thirds stood before the SRAMs' write-data pins. The SRAM's view gives
50 ps of hold on them at every corner (it has a typical view only), and the
tree stage taps each SRAM's clock, behind a buffer counted at 20 ps, from
the tree net whose driver is clocked ``sram_clock_lead`` (40 ps) ahead of
the registers' mean at SS. The log of that build::

  clock: register latency 349.6 ps at the slow corner, SRAM target 289.6 ps
  clock: u_subbank0.u_sram.u_macro/clk on clknet_8_9__f_clk, driver at 305.2 ps, 16.2 um away

The buffer and its wires took 73 to 87 ps into the SRAM's clock pin at SS
(63.2 ps for the buffer alone), so the SRAMs' clocks came 27 to 38 ps after
the registers' mean, not 40 ps before. At FF one write-data path read (final
bank, functional mode)::

  180.9 ^ u_subbank0.u_write_queue.g_entry[2].data_q[5]$_DFF_P_/CLK
  312.3 v u_subbank0.u_sram.u_macro/wd_in[5]    (through hold9635, HB1, 53.8 ps)
  214.8 ^ u_subbank0.u_sram.u_macro/clk
   50.0   library hold time

so the SRAM's clock stood 34 ps behind the register that writes it, and
before repair 544 SRAM inputs missed hold at FF (worst -19.0 ps).

Fix
---

The procedure ``hang_macro_clocks`` (``flow/stages/clock.tcl``, commit
``b27aaed``) now measures, after the first tap, each SRAM's buffer-and-wire
delay from its tree net to its clock pin, and moves the tap to the net whose
driver is clocked that much ahead of the pin's target. It makes two passes.
The run's log::

  clock: pass 1, u_subbank0.u_sram.u_macro/clk at 378.4 ps against 309.6, buffer and wires 72.8 ps
  clock: u_subbank0.u_sram.u_macro/clk moved to clknet_6_8_0_clk, driver at 245.2 ps, 16.6 um away
  clock: u_subbank0.u_sram.u_macro/clk at 318.6 ps, 31.0 ps ahead of the registers' mean
  clock: u_subbank1.u_sram.u_macro/clk at 300.0 ps, 49.6 ps ahead of the registers' mean
  clock: u_subbank2.u_sram.u_macro/clk at 328.0 ps, 21.7 ps ahead of the registers' mean
  clock: u_subbank3.u_sram.u_macro/clk at 322.8 ps, 26.8 ps ahead of the registers' mean

The tree's nets come in steps of about 20 ps, so the leads lie 22 to 50 ps
around the 40 ps aimed at. Moving the SRAMs' clocks 50 to 90 ps earlier takes that much from the
setup of their address paths at SS; setup repair at the tree stage met them.

Results
-------

The bank built from an empty folder with the scripts of commit ``28f2f9d``
(``make -j 3 THREADS=4 signoff``, record *Release run*), against the bank of
the record *Sign-off from an empty build folder*. Flow figures are on the
flow's extraction at the fill stage; sign-off figures from the bank's whole
run.

================================  ================  ================
Bank                              Before            After
================================  ================  ================
SRAM hold at FF before repair     -19.0 ps, 544     +20.1 ps, 0
Hold cells (make check-hold-cells) 1,881            627
Hold cells added at the tree      1,452             148
Setup at SS (flow)                -0.6 ps           +0.7 ps
Hold at FF (flow)                 +9.3 ps           +9.5 ps
Cell area, utilization (flow)     7,988.1 um2, 52.55%  7,909.8 um2, 52.03%
Router violations                 0                 0
================================  ================  ================

The partition budgets (least delays outside) are unchanged. The budget
file now says that its 20 ps of clock mismatch is the limit that
``make check-clock`` holds the partitions to, not a measurement.

What was not changed
--------------------

* The crossbar's hold cells (2,475 against 2,500) are unchanged; most stand
  before register D pins and the logic of its buffer entries.
* The lead is still aimed at SS only; at FF the SRAM clocks were not
  measured against the write-data registers apart from the slack above.

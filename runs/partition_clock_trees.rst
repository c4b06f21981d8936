Partition clock trees and hold repair
=====================================

The clock tree stage (``4_cts``) builds one register tree per partition with
``clock_tree_synthesis -max_skew 30 -max_slew 45`` and clock wires estimated on
M5, then reads the constraints again with the tree built, so that the port
budgets count from the registers' mean arrival. Setup and hold are repaired
with the slow (SS) and fast (FF) Liberty loaded as two corners, setup with a
10 ps margin and hold with 5 ps. Figures below are from placement estimates.
The SRAM has a typical view only, so every figure on its pins is an estimate.

Bank: SRAM clock pins
---------------------

The tree builder would put the four SRAMs on a tree of their own, so their
clock pins are taken off the clock net before the tree is built and tapped
from the register tree afterwards (``flow/stages/clock.tcl``). We first
measured the hold into the SRAMs with their clock pins tapped from leaf nets,
clocked like the registers. At FF, 923 of the 1,056 SRAM inputs missed their
50 ps of hold before repair::

  sram_hold_ff_worst_slack_ps -33.7
  sram_hold_ff_failing_pins 923
  [WARNING RSZ-0508] Max buffer count reached ... (8000 buffers)

Hold repair then stopped at its buffer limit with 8,000 cells, far over the
1,000 that the plan budgets (design-review finding 7). The SRAM clock pins are
now tapped from the tree net whose driver is clocked nearest to 40 ps ahead of
the registers' mean, each micron between driver and pin counting as a
picosecond of error. A first version searched a fixed radius and then widened
it, and tapped all four SRAMs from one net up to 95 um away, which made hold
worse (-106.7 ps on every SRAM input). With the distance in the cost each SRAM
found a net within 25 um::

  clock: register latency 402.9 ps at the slow corner, SRAM target 362.9 ps
  clock: u_subbank0.u_sram.u_macro/clk on clknet_6_6__f_clk, driver at 338.1 ps, 14.9 um away
  clock: u_subbank3.u_sram.u_macro/clk on clknet_6_4__f_clk, driver at 339.7 ps, 24.3 um away

The later runs also put a buffer on every port (``buffer_ports``) and let hold
repair use the kit's HB delay cells, which the rest of the flow leaves out.

=================================  ==============  ==============  ==============
Bank, 4_cts                        Leaf nets       40 ps ahead,    40 ps ahead,
                                                   one far net     nearest net
=================================  ==============  ==============  ==============
Tree latency, skew (CTS report)    327-333, 6.0    381-388, 6.8    381-388, 6.8
SRAM hold at FF before repair      -33.7 ps        -106.7 ps       -8.7 ps
SRAM inputs failing at FF          923             1,056           92
Hold cells                         8,000 (limit)   7,380           4,080
Setup WNS at SS after repair       +0.1 ps         +0.7 ps         +0.1 ps
Hold WNS at SS, FF after repair    +11.9, +7.3     +8.3, +3.7      +14.0, +7.9
SRAM hold at FF after repair       +26.2 ps        +3.7 ps         +22.0 ps
Cell area (um2), utilization       8,091, 57.0%    8,154, 57.5%    7,896, 55.7%
=================================  ==============  ==============  ==============

The lead removes most of the SRAM hold cells. Most of the remaining 4,080 are
on the input ports. Each port takes its minimum delay of 0 ps from the mean
clock arrival, and the 5% derates on about 380 ps of insertion delay, the 8 ps
of uncertainty and the flop's 15 ps of hold leave each port flop about 55 to
75 ps short. That cost is set by the partition budgets and the tree's
latency, and is still over the 1,000 cells of the plan.

Crossbar
--------

The crossbar's tree has 326 to 339 ps of latency and 12.9 ps of skew. Its
input buffer writes every input bit into five entries, so each input port
misses hold on five flops (10,626 ends at SS before repair). Hold repair met
hold at both corners with 14,819 cells, which took the utilization from 55.9%
to 64.6%.

Setup at SS then missed by 56.2 ps on 1,417 ends, all of them from the output
registers to the ``gather_*`` pins::

  Startpoint: group[0].u_output.payload_q[160]$_DFF_P_
  Endpoint: gather_data[160] (output port clocked by clk)
                      345.5  345.5   clock network delay (propagated)
                      294.0 1203.0   clock network delay (propagated)
                     -636.0  546.3   output external delay
                             -56.2   slack (VIOLATED)

The launch takes the late derate on the tree and the budget's reference the
early one, which costs about 50 ps that the ideal clocks at placement did not
show. The data path itself takes 257 ps, because the output registers of each
lane group sit in the bit slices rather than beside that group's pins. Repair
could not recover it (RSZ-9933: further steps gained less than they cost).

====================================  ===============  ===============
Crossbar, 4_cts                       Before repair    After repair
====================================  ===============  ===============
Setup WNS, TNS at SS                  -98.5, -73,652   -56.2, -29,868
Setup failing ends at SS              1,691            1,417
Hold WNS at SS, FF                    -53.9, -40.7     +14.3, +4.2
Hold cells                                             14,819
Cell area (um2), utilization          8,115, 55.9%     9,380, 64.6%
====================================  ===============  ===============

Not checked here
----------------

The shift mode was not timed in the flow. Hold on the scan inputs (SI) is
timed and repaired in the functional mode too, because the timer does not
condition it on scan_en. The crossbar's output path needs its registers moved
toward the pins, or a lower insertion delay, which is left open.

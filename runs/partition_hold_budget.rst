Partition hold: input budgets and scan chains by clock gate
===========================================================

The first full pass put about 4,900 hold cells in each bank and 14,000 in the
crossbar, against about 1,000 planned, and left the partitions at 57.8% and
65.1% utilization. We expected the input ports to be the cause: every
partition input had 0 ps of least delay outside, and the crossbar's in_data
bits each fan out to five buffer entries.

Input budgets
-------------

Each partition input now carries its least delay outside, from the kit's FF
Liberty: the driving register's clock-to-output (SDFHx4_L, 26.2 ps) and its
port buffer (BUFx4, 19.5 ps), early-derated, less 20 ps of clock mismatch
between partitions. That is 23 ps from a partition and 4 ps from a top
register (partition budget file, section "Least delay outside"). An input
that misses hold gets its delay once, at its port buffer, ahead of the
fan-out (``delay_inputs`` in the flow library).

Run from the placements of the first pass, the tree stage then took 2,740
cells in the bank and 12,425 in the crossbar: far less than needed. Tracing
each hold cell back showed where they stood:

==============================  ============  ===========  =============  ============
Tree stage                      Bank before   Bank after   Crossbar       Crossbar
                                                           before         after
==============================  ============  ===========  =============  ============
Hold cells                      3,751         2,740        13,126         12,425
On input paths (traced back)    about 690     about 230    about 2,550    about 1,830
In front of scan inputs (SI)    2,368         1,929        10,614         10,719
==============================  ============  ===========  =============  ============

Scan chains by clock gate
-------------------------

Most cells stood in front of the scan inputs. Before repair, 6,897 of the
crossbar's 13,121 SI pins missed the 5 ps margin at FF. The chains were
stitched by place alone, so neighbours on a chain were often clocked through
different clock gates, whose branches arrive up to 47 ps apart at FF. For
example, ``entry[3].payload[121]`` to ``entry[4].payload[121]`` had clocks at
150.5 and 197.5 ps and missed by 17.0 ps. The same tree serves the shift mode,
so these are real misses, not ones that an exception may remove. With the SI
pins left out as an experiment (not kept), the tree stage took 189 cells in
the bank and 1,550 in the crossbar.

The chains now keep the flops of each clock gate together: within a stripe,
the flops behind one gate follow each other in a serpentine, and the groups
follow in the order of their median place. The chain lengths and balance are
unchanged.

Results
-------

Tree stage on the partitions' new outlines (record *Channel transport and
the crossbar's shape*), 3 threads:

=======================  ==============  ==============
Tree stage               Bank            Crossbar
=======================  ==============  ==============
Hold cells               1,045           991
Hold WNS SS, FF (ps)     +16.6, +6.0     +0.5, +0.2
Utilization              51.9%           52.1%
=======================  ==============  ==============

The bank's final run (commit ``dfc2181`` scripts, 5 threads) added 1,171
cells at the tree, 429 at global route and 169 on the extracted wires, about
1,770 in all against the budget of about 1,500, and ended at 53.0%
utilization against 52% +/- 2 (``check_floorplan.py --only utilization``).
Its setup on the extracted wires was -1.6 ps at SS on one end, hold +29.6 and
+10.5 ps at SS and FF, with no router violation.

Open
----

* The crossbar's in_data inputs need a hold delay ahead of their five
  entries, and that delay costs setup against the entry that is clocked
  earliest; with 190 ps inside, the tree stage missed setup by 72 ps on 2,900
  ends. The crossbar therefore keeps 300 ps of each channel (partition
  budget file).
* The partitions' outputs keep ``set_output_delay -min 0``. Nothing holds a
  driving partition to the clock-to-output that the receiving inputs count
  on; flat timing at FF is the check that covers it.
* The clock mismatch of 20 ps in the input budget is the target, not a
  measurement; ``make check-clock`` on the final top measures it.

Top: the banks' feed points, and a post-route ECO stage
=======================================================

The whole sign-off run of the second pass (layout of commit ``124b6f4``)
left three classes open at the top: hold 0.5 ps short at FF on one input,
the slew limit broken on 153 pins, and a static drop of 2.56% on VDD inside
bank 1's outline against 1.5%. This record gives their causes and the fixes
of commits ``405ab90`` (power grid) and ``a78ac43`` (post-route ECO). The
layout was built again from the power grid stage with those scripts; the
floorplan, pins and scan chains are unchanged.

Static drop
-----------

Cause. The drop analysis takes each bank's 50.2 mW in at the middle of each
of its 25 M5 supply pins (y = 188.73 um at the top). The nearest M6 straps
of the top cross those pins 2.07 um below and 3.33 um above the middle, so
each pin's share of the current, about 1.7 mA on the near side, runs
through 2 um of 0.12 um wide M5 before it meets a via. The worst points of
the run's voltage map were those four feed points, 17.9 mV (2.56%) down; the
top's own cells in the strip were at most 8.3 mV down.

Fix. Two more VDD/VSS pairs of 0.288 um M6 straps cross the banks' pin
middle at 0.768 um pitch, the upper VDD strap over the middle itself
(``flow/hos_top/pdn.tcl``). Each strap gets its V5 vias to the 100 bank pins
and its V6 vias to the 105 M7 straps like the other M6 straps. A trial
analysis of the power grid stage alone, with the banks at 50.2 mW and the
crossbar at 45.0 mW and sources along the M7 straps, gave the banks' feed
points 18.3 mV before and 4.7 mV after. The router's own drop analysis
spreads a partition's current over its pins and showed 0.9 mV either way,
so the trial used OpenROAD's analysis on the DEF; it is not part of the flow.

Slew, port buffers and input hold
---------------------------------

Causes.

- The functional mode holds ``scan_en`` and ``test_mode`` at 0, so the
  flow's repairs never saw the slews on the scan enable nets, and setup
  repair had rebuilt parts of the enable tree with BUFx2 and BUFx3 cells
  driving 16 to 20 scan enables over up to 235 um of wire. Sign-off counts
  those slews: 468 ps at ``gather_valid_copy[1]`` against 320 ps. With the
  constants lifted and sign-off's parasitics read into the flow's timer,
  the flow's count matched sign-off's 153 pins.
- Hold cells placed outside the strip's fence drove long wires to their
  flops (446 ps at ``u_commit.copy_slot[67]``).
- The last leg of a corridor channel ends about 100 um from the crossbar's
  east edge, where the crossbar's timing view allows 190 to 300 ps at its
  inputs (262 ps against 193 ps at ``in_data[782]``).
- Sign-off's extraction reads less capacitance than the flow's on these
  layouts (42.9 fF against 49.4 fF on one scan enable net), and with its
  parasitics in the flow's timer the worst input hold at FF moved from
  +4.3 ps to -0.3 ps, against sign-off's -0.5 ps.
- On the rebuilt layout, setup repair at global route took out the buffer
  of ``commit_valid[0]``, which sign-off's port check then failed.

Fix: a post-route ECO stage of the top's own (``flow/hos_top/mend.tcl``,
settings in ``flow/hos_top/setup.tcl``), which runs after the flow's repair
on the routed database (``5_2_eco``) and before fill. In it, an input port
whose buffer was taken out gets one again; each register input with under
11 ps of hold slack at FF or SS gets a delay cell grown until it meets that
margin, where setup keeps 40 ps; every net with a pin over 85% of its slew
limit (counted with the test inputs free), or a partition input over 180 ps,
gets a buffer for each group of at most 8 loads, beside a partition's pin or
halfway along a net with one load, inside its loads' fence; and sizing alone
wins back setup to 6 ps. Cells that stand are locked while the new and
resized ones are placed, and only the nets on them are routed again.

Before and after
----------------

"Before" is the whole sign-off run of the second pass on the layout of
commit ``124b6f4``. "First version" is a run of the stage with the tool's
hold repair and no bound on the partition inputs, checked with ``--only
slack,electrical,ir``. "After" is the stage as committed, checked with
``--only slack,electrical``, and with the whole sign-off run recorded in
*Sign-off runs of the third pass*.

=====================================  =============  =============  =============
Sign-off figure                        Before         First version  After
=====================================  =============  =============  =============
Setup, worst (ps)                      +1.4           +5.3           +5.5
Hold, worst (ps)                       -1.0           +1.7           +4.5
Hold, functional mode at FF (ps)       -0.5           +6.8           +5.8
Pins over the slew limit at SS         153            3              0
Ports without a buffer                 0              1              0
Static drop, VDD                       2.56%          1.10%          (same grid)
Static drop, VSS                       not reported   1.08%          (same grid)
=====================================  =============  =============  =============

The stage as committed added 1 port buffer, 312 delay cells and 261 slew
buffers, grew 17 input buffers into delay cells, placed 588 cells and
routed 972 nets again, with 0 router violations and no antenna fault. The
flow's own figures on its extraction went from setup +9.8 ps and FF hold
+3.9 ps after ``5_2_eco`` to +10.0 ps and +9.1 ps after the post-route ECO.
Flat timing of the repaired top (``make flat-timing``) passes: setup
+17.1 ps at SS, hold +5.4 ps at FF in both modes.

Left open
---------

- The clock tree was built again with the rest of the layout, and the
  partitions' clock pins moved against the top's mean: at FF banks 1 and 2
  are 20.7 ps and the crossbar 22.9 ps late, against 20 ps, and at SS bank 0
  is 45.9 ps early (``make check-clock``; record *Top clocks* for the three
  earlier attempts). A feed's delay cells move its arrival at SS about twice
  as far as at FF, while the top's own tree, mostly cells, slows about as
  much. Bank 1 spans 39.7 ps from SS (-19.0) to FF (+20.7), and bank 0
  59.6 ps (-45.9 to +13.7), against a window of 40 ps, so no trim of their
  delay cells brings either inside at both corners. The crossbar (+8.6 and
  +22.9) and bank 2 (-7.6 and +20.7) could be trimmed in; that was not done,
  since the top's whole sign-off runs would have had to be made again.
- The flow's extraction still differs from sign-off's, so the post-route
  ECO works to margins (11 ps of hold, 85% of the slew limit) in place of
  reading sign-off's parasitics.

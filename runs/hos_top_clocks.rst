Top clocks: trunk, trims, SRAM clock buffers and the ring tree
==============================================================

In the first full pass the top fed each partition through a feed of its own
from the clock root, and balanced them in whole delay buffers of 32 to 40
ps. The partitions' registers landed -30.7 to +31.0 ps from the top's mean at
SS on estimated wires, against 20 ps. The top's insertion was about 820 ps,
so the 5% derates cost 61 to 78 ps on every crossing.

Changes
-------

* Partition trees. Each SRAM's clock pin is now tapped from the tree through
  a buffer of its own. Tapped directly, its load slowed one branch by 60 ps,
  and the bank's offer registers under it lay 76 ps after the mean, outside
  the spread allowed at the ports (-57.6 ps of setup at the offer outputs).
  Lower insertion was tried on the crossbar's placement with four tree
  settings; none moved the range by more than 30 ps (322 to 343 ps as built,
  334 to 357 with larger buffers, 331 to 359 with sink clustering, 301 to 332
  with 55 ps of slew, which the clock-slew limit does not allow), so the
  partitions keep their trees.
* One trunk. The partitions are fed from one trunk that rises from the root
  to the channel over the strip and runs both ways along it, a BUFx12f every
  40 um, each partition on its nearest node, so the crossings share the trunk
  up to their last common node.
* Trims. Each partition takes delay buffers one at a time while it lies more
  than half a step ahead of the top's mean, and the last one is sized to
  whichever buffer brings it nearest. On the tree stage's estimates the
  partitions then lay -5.2 to +4.8 ps from the mean.
* The ring tree is delayed to the core's mean (936.3 against 933.1 ps), so
  that both trees carry scan_clk alike in the shift mode.

Results on extracted wires
--------------------------

``make check-clock`` on the final top (scripts of this record's commit):

=========  ==============  ==============  ==============  ==============
Corner     bank 0          bank 1          bank 2, 3       crossbar
=========  ==============  ==============  ==============  ==============
SS         -48.4           -18.0           -7.1, -15.5     +5.8
FF         +8.1            +17.1           +16.6, +13.9    +17.0
=========  ==============  ==============  ==============  ==============

With the trunk at 80 um the SS figures were -51.2, -32.8, -13.9, -10.6 and
+0.5 ps. The top's skew is 16.2 ps at SS and 22.6 ps at FF.

Bank 0 stays 48 ps early at SS. Its feed is the trunk's far west end, wire
that slows less from FF to SS than the top's own tree, which is mostly
cells: the top's mean is 839.9 ps at SS and 448.1 ps at FF (ratio 0.53), and
bank 0's pin with its own tree 791 and 456 ps (0.58). Added delay cells move
SS and FF together, so no trim puts bank 0 within 20 ps at both: it needs
28 ps more at SS, which would put it 24 ps late at FF. The estimate of the
tree stage also missed it by 48 ps. This target stays open after three
attempts (whole buffers, trims on the estimates with the 80 um trunk, and
the 40 um trunk).

Derate cost of the crossings
----------------------------

Slack of each crossing's worst path at SS with 5% derates, against the same
path without them; the difference is what the derates cost after the common
clock path is credited. First pass: the top's tree-stage database of commit
``a3af944``.

==========================  ============  ============
Crossing                    First pass    Now (ps)
==========================  ============  ============
bank 3 to crossbar          77.8          65.9
bank 0 to crossbar          61.4          28.7
front end to bank 0         70.1          74.4
front end to bank 3         63.0          71.8
bank 0 to front end         76.4          87.5
crossbar to gather pins     75.6          90.1
==========================  ============  ============

The shared trunk halves the cost between banks 0 and 1 and the crossbar,
whose feeds now part only at the trunk's west end, and takes 12 ps off bank
3's channel. Crossings between the top's own registers and a partition cost
more than before, because the top's own tree now carries eleven delay
buffers ahead of it (about 360 ps at SS) that no partition shares; the
derates cost most where a path's two clocks part at the root.

Top clocks at both corners: low-threshold root delay and a second trim pass
===========================================================================

The partitions' clocks must lie within 20 ps of the mean arrival at the
top's own registers at SS and at FF, on extracted wires (``make
check-clock``). The third pass's top missed at both corners, and the record
*Top clocks* gives three earlier attempts on bank 0. This record gives two
more, the cause of each miss and the fix that closes both.

Before
------

The third pass's top, built again from an empty build folder with the
scripts of commit ``22ecb66`` (the same figures to the 0.1 ps as the
layout of commit ``a78ac43``), against the top's mean (ps):

=========  =======  =======  =======  =======  ========
Corner     bank 0   bank 1   bank 2   bank 3   crossbar
=========  =======  =======  =======  =======  ========
SS         -45.9    -19.0    -7.6     -15.6    +8.6
FF         +13.7    +20.7    +20.7    +18.4    +22.9
=========  =======  =======  =======  =======  ========

Causes
------

* FF: the two sides slow differently from FF to SS. The top's own
  registers lie behind ten regular-threshold delay buffers at the root of
  its tree, and their mean goes from 417.2 ps at FF to 793.6 ps at SS (a
  ratio of 0.526). A partition's register goes through the trunk's wires
  and its own tree, which carry more wire: bank 0 from 431.0 to 747.7 ps
  (0.576), the bank's own tree alone from 189.9 to 318.2 ps (0.597). So a
  partition matched at SS lies late at FF. Delay cells in a partition's feed
  move it about twice as far at SS as at FF, so no trim could place bank 0
  or bank 1 within 20 ps at both corners (record *Top: the banks' feed
  points, and a post-route ECO stage*). The kit's BUFx4 at 20 ps
  of input slew and 11.52 fF goes from 29.7 to 55.1 ps with regular
  threshold (ratio 0.539), 25.1 to 43.4 ps with low threshold (0.578) and
  22.1 to 36.4 ps with super-low threshold (0.607).
* SS, bank 0: the trims are made on placement estimates, one partition at a
  time, and then the delay buffers, inserted on top of each other at the
  pins, are legalized together with the ring tree's. On the third pass's
  tree stage that moved bank 0 from -5.4 ps (as trimmed) to -28.9 ps against
  the mean, and bank 1 from +3.7 to -6.6 ps, before any extraction; the
  extracted wires then took bank 0 another 17 ps earlier.

Attempts
--------

1. (Fourth on bank 0, first at FF.) The root delay of the top's own tree
   and of the ring tree in super-low threshold BUFx4 cells, the trims as
   before. The tree stage put 18 such buffers of 19.1 ps at the root. On
   the extracted database of ``5_2_eco`` the partitions moved 44 to 54 ps
   earlier at FF (-28.5 to -35.0 ps), past the window, while bank 0 stayed
   at -48.3 ps and bank 1 went to -33.1 ps at SS. The post-route ECO then
   stopped, because a hold cell was due on a channel net held from repair
   (``u_commit.copy_slot[1]``).
2. (Fifth on bank 0, second at FF.) Low-threshold root delay, which by the
   ratios above should move the FF figures about half as far; a second trim
   pass after the ring tree and legalization; and the post-route ECO lets a
   held net take its hold cell and holds the new net again. The tree stage
   put 14 buffers of 24.1 ps at the root; the second pass added one buffer
   each to banks 0 and 1 and the crossbar, and left every partition within
   4 ps of the mean on the estimate. On the routed top the check passed, but
   sign-off's electrical check failed on slew at ten crossbar input pins
   (``u_xbar/in_data[782]`` 265.7 ps against 192.7 ps at SS). The post-route
   ECO had given each pin its buffer one step towards the driver: for a pin
   on the crossbar's east edge with its driver to the west, that is inside
   the crossbar, and legalization put the buffer at (154.2, 3.8) um, 30 um
   from its pin at (200.6, 33.5) um.
3. As 2, with the pin's buffer placed one step out from the partition's
   edge that the pin lies on. Partition pins over 180 ps after the
   post-route ECO went from 48 to 0.

After
-----

Attempt 3, the scripts of commit ``6b56986``, on the top's layout built
with three threads (the partitions' layouts identical to those of four):

=========  =======  =======  =======  =======  ========
Corner     bank 0   bank 1   bank 2   bank 3   crossbar
=========  =======  =======  =======  =======  ========
SS         -19.4    -11.0    -8.9     -11.9    +8.7
FF         +4.4     +1.6     -2.8     -3.2     -0.7
=========  =======  =======  =======  =======  ========

``make check-clock`` passes 16 of 16. The top's mean is 818.4 ps at SS and
452.7 ps at FF (ratio 0.553), its skew 27.0 and 21.3 ps.

====================================================  ==============  ==============
Figure                                                Before          After
====================================================  ==============  ==============
Worst partition mismatch, SS (ps)                     -45.9           -19.4
Worst partition mismatch, FF (ps)                     +22.9           +4.4
Root delay buffers                                    10 (regular)    14 (low)
Trim buffers, banks 0 to 3 and xbar                   0, 4, 8, 7, 1   2, 5, 9, 8, 2
Flow's setup at SS after the post-route ECO           +10.0           +12.0
Flow's hold at FF after the post-route ECO            +9.1            +7.6
Delay cells added by the post-route ECO               312             208
Partition pins over 180 ps after the post-route ECO   12              0
Sign-off setup (slack check)                          +5.5            +3.6
Sign-off hold (slack check)                           +4.5            +6.5
Sign-off electrical                                   13 of 13        13 of 13
====================================================  ==============  ==============

The sign-off figures after are from ``signoff run --only slack,electrical``
on that layout; the whole runs are in *Sign-off from an empty build folder*.

Left open
---------

* Bank 0 is 0.6 ps inside the window at SS. The estimate still misses each
  partition's extracted arrival by a nearly fixed amount (bank 0 about 18 ps
  early, bank 1 about 13 ps early, the crossbar about 12 ps late, in both
  attempts and before), which the trims do not take into account.
* The derate cost of each kind of crossing (record *Top clocks*) was not
  measured again on this tree.

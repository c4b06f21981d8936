Setup repair at placement and the partition output load
=======================================================

After the crossbar's allocation path and the bank's offer refill were moved in
the RTL, three placements still missed. The bank lost 108 ps on one endpoint,
the offer generation read (``u_offers.lookup_row`` through the 64-entry table
select to ``u_offers.offer_generation``), whose last two gates drove 12 and
15 fF of wire between the tag rows and the offer logic::

  Startpoint: u_offers.lookup_row[9]$_DFF_P_
  Endpoint: u_offers.offer_generation[19]$_SDFFE_PP0P_
     1   15.0   90.9   83.2  862.5 v load_slew3796/Y (BUFx2_ASAP7_75t_R)
                            -108.4   slack (VIOLATED)

The partitions' placement stage ran only slew, load and fanout repair, so no
gate on a long wire was ever upsized for timing. We added a setup repair
(``repair_timing -setup``) after it, in both partitions, as the top already
had.

The top then missed by 95.7 ps on three paths from bank 3 into the crossbar.
The bank's timing view gave 355 ps from its clock to ``channel_valid[1]``,
against 150 ps in the bank's own timing. The pin was driven by an INVx1
(the scan flop has only QN), sized for the 5 fF that the partition
constraints gave every output, and the view's table at the top's real load
was far slower::

     1    1.7  125.2  355.0  355.0 v u_bank3/channel_valid[1] (hos_bank)
               ...
                     -184.5  694.5   library setup time   (u_xbar/in_valid[7])
                             -95.7   slack (VIOLATED)

Every partition output is now constrained with 20 fF, which stands for the
top wire up to its first repeater, and the partition budget file says so.

=====================  ==============  ==============  ==============
Worst setup slack      Bank            Crossbar        Top
=====================  ==============  ==============  ==============
Before                 -108.4 ps       -34.4 ps        -95.7 ps
Setup repair           +0.2 ps         +20.2 ps        not rerun
20 fF output load      +41.9 ps        +4.3 ps         +57.2 ps
=====================  ==============  ==============  ==============

All three have no failing endpoint after the second change. The utilization
of the bank rose to 54.1% with the larger drivers and the check stage's
flops, which the floorplan check then failed against 52%, so the bank's core
was widened afterwards (see the run table). Timing is at SS with ideal clocks
and placement wire estimates, and the SRAM's view is typical only, so these
are estimates. Global routing of this top gave 51 tracks of overflow and a
worst slack of -179 ps, which the routing stage must take up.

The bank's core then went from 2,244 to 2,310 sites (124.74 um), which gives
52% for the placed area, and its flops (10,138 with the check stage) were
split over six chains of 1,690 in place of five of 2,028. The rebuilt levels:

=====================  ==============  ==============  ==============
After the wider bank   Bank            Crossbar        Top
=====================  ==============  ==============  ==============
Worst setup slack      +36.3 ps        +4.3 ps         -5.7 ps
Total negative slack   0               0               -5.7 ps
Utilization            51.8%           51.3%           17.3% (strip)
Global-route overflow  not run         not run         142 tracks
=====================  ==============  ==============  ==============

The top's one failing endpoint is within the 45 ps that the trial netlist
allows. Its global route gave a worst slack of -179.5 ps, again on the east
banks' channels into the crossbar. The floorplan check passes all 20 of its
checks on these three layouts.

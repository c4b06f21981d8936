hos_top: scan chains, endpoint check and placement timing
=========================================================

These runs put the top's own flops on scan chains, made the flow's endpoint
check agree with sign-off on the reset synchronizers, and added design and
setup repair to the top's placement. They were run with ``make synth-hos_top``
and ``make place-hos_top`` on the bank and crossbar views written from their
placed databases. Timing is at SS with ideal clocks, placement estimates and
the partitions as Liberty views, so every figure here is an estimate.

Scan
----

The top holds 5,399 flops of its own. Two chains would be 2,700 long, so the
package now gives the top three (``TOP_OWN_SCAN_CHAINS``), which widens
``scan_in`` and ``scan_out`` to 30 bits. Chains 27 to 29 are the top's, after
the 20 bank and 7 crossbar chains, and their pins stand first in the
``scan_east`` group on the north edge (``make pin-order`` rewrote
``constraints/pin_order.csv``). The RTL slices both buses with the package
constants. The whole RTL lints clean with Verilator, given the SRAM model in
``model/`` and port stubs for the three kit cells that the wrappers
instantiate.

A new stage ``1_scan`` swaps the flops for SDFH twins after the floorplan.
Placement spreads the cells once, stitches the chains by location and builds
the ``scan_en`` tree, then runs the timed global placement. The stitching
procedure in the flow library now takes the number of its first chain (0 by
default, which the partitions keep) and a list of flop groups that must stay
together in order. The top passes the stages of every ``hos_sync`` instance,
so each first stage drives only its own second stage and no chain can end on
it. The buffers of the enable tree join the fence of the flops that they
drive, since a buffer outside the strip would be legalized out of their reach.

=====  ======  ==================================================
Chain  Flops   Notes
=====  ======  ==================================================
27     1,797
28     1,797
29     1,805   holds all seven synchronizers, each stage 0 then 1
=====  ======  ==================================================

The enable tree has 264 BUFx4 buffers in two levels (fanout 32). The chain
list is written to ``build/hos_top/scan_chains.txt``. ``check_floorplan.py``
now also fails a chain in which a synchronizer's first stage is not followed
by its own next stage. On the chain list of the first run, stitched before the
synchronizer groups matched the escaped instance names, it reported five
such stages, for example::

    FAIL hos_top scan chains: synchronizer stage u_ring_reset_sync.stage\[0\]$_DFF_P_
      is followed by u_gather.credit_return\[3\]$_DFF_P_; ...

On the final layout all 20 of its checks pass (top chains of 1,797 to 1,805
flops).

Endpoint check
--------------

The flow's check stopped placement on the first stages of
``u_core_reset_sync``, ``u_core_reset_ring_sync`` and ``u_ring_reset_sync``.
Their only input is ``rst_n`` or ``ring_rst_n``, which the SDC bounds with
``set_max_delay 909`` and ``set_false_path -hold`` and gives no input delay, so
the timer sees no clock on their data and calls them unconstrained. The early
sign-off run on the same layout passed its constrained check.

``check_endpoints`` now takes each endpoint that ``check_setup`` lists and lets
it pass only when every late path to it is a ``set_max_delay`` path from an
input port and no early path reaches it, which is what ``set_false_path
-hold`` leaves. Anything else fails as before, and unclocked registers always
fail. The report now lists both kinds::

    bounded from inputs: u_core_reset_ring_sync.stage[0]$_DFF_P_/D
    bounded from inputs: u_core_reset_sync.stage[0]$_DFF_P_/D
    bounded from inputs: u_ring_reset_sync.stage[0]$_DFF_P_/D

We checked that it still catches a real gap on the placed top with two scratch
copies of the SDC. Without the two reset lines all three endpoints failed, and
with the maximum delay kept but the hold cut removed they failed too::

    timing: 3 unconstrained endpoints or unclocked registers, such as
      u_core_reset_ring_sync.stage[0]$_DFF_P_/D (unconstrained endpoints)

The early sign-off run on the final placed DEF agrees::

    PASS  exceptions   3 of 3 items passed, 86 s
    PASS  constrained  19 of 19 items passed, 86 s
            note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
    PASS  sdc          24 of 24 items passed, 89 s

Setup repair
------------

Placement now runs ``repair_design`` and ``repair_timing -setup`` after the
timed global placement, each followed by legalization. The partitions' long
nets also get repeater stations in the channels between banks (see the
congestion record, ``hos_top_congestion.rst``), which changes the figures
below.

============================================  ===========  ===========
Measure                                       Without      With
                                              stations     stations
============================================  ===========  ===========
before setup repair: worst slack (ps)         -650.1       -305.8
before setup repair: total negative (ps)      -18,546.7    -15,758.0
before setup repair: failing endpoints        130          186
worst setup slack (ps)                        +72.7        +10.1
worst slack of the top's own paths (ps)       +72.7        +22.7
total negative slack (ps)                     0            0
cells, taps excluded                          24,496       29,863
buffers                                       10,064       15,433
cell area (um2)                               3,980.6      5,178.8
largest legalization move (um)                278.9        162.1
SLVT cells                                    163          113
============================================  ===========  ===========

The stations are 4,136 BUFx12f cells, which explains most of the added area.
The worst paths of the final placement are::

    u_bank3 -> u_xbar/in_data[1950]                                    +10.1
    u_gather.credit_return[14] -> u_gather.g_lane[7].u_buffer.head_valid +22.7
    u_xbar -> scan_out[26]                                             +23.7
    u_gather.credit_return[12] -> u_gather.g_lane[5].u_buffer.head_valid +28.6
    u_xbar -> gather_data[1850]                                        +39.6

The table of the setup repair read -85.6 ps at its end, because it counts the
margin that it keeps for the wires to come. The plain report reads +10.1 ps.

Paths between partitions
------------------------

The budget gives the top about 333 ps of wire between a partition's output pin
and the next partition's input pin. We took, for each crossing, the worst
arrival at the receiving pin less the arrival at the sending pin on the final
placement.

====================  =====  ==========  ===================  ===========
Crossing              Paths  Worst wire  Over 333 ps          Worst slack
                             (ps)                             (ps)
====================  =====  ==========  ===================  ===========
bank 0 to crossbar    534    298.1       0                    +255.5
bank 1 to crossbar    534    311.0       0                    +353.6
bank 2 to crossbar    534    487.8       403, by up to 154.8  +118.1
bank 3 to crossbar    534    626.4       534, by up to 293.4  +10.1
crossbar to bank 3    2      337.7       1, by 4.7            +360.4
====================  =====  ==========  ===================  ===========

Every bank 3 channel and most bank 2 channels miss the top's share. They still
meet timing only because the views take less than their 273 ps inside the
partitions on most of these pins. A partition that later uses its full share
on these ports will fail at the top, so the budget file's figures for banks 2
and 3 do not hold as written. Without stations the worst wires were 451.6 ps
(bank 2) and 596.6 ps (bank 3).

Not checked
-----------

* Clock tree, hold, the FF corner and the shift mode were not timed.
* The bank's SS view and LEF were written from its current placed database
  at the start of these runs, and the crossbar's views before them. The bank's
  FF and TT views are older than its SS view.
* Slack at global route is far worse (see the congestion record).
* The chains were not simulated. Shift timing and the chains' order are only
  held by the floorplan check.

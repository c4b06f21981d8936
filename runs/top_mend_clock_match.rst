Top post-route ECO: clock match on extracted wires, a thin shift-mode hold, a slew
==================================================================================

The bank of the record *Bank hold cells: the SRAM clock pins tapped at
their measured lead* changed the bank's views, and the top, built again on
them with unchanged scripts (commit ``448538e``), placed and trimmed its
tree differently. Three of the project's own checks then read new figures
on the extracted top. Each fix below is in the top's post-route ECO stage
(``flow/hos_top/mend.tcl``), which works on the routed, extracted database,
and came in commits ``853d629`` and ``28f2f9d``. All figures are from builds
with four threads. The figures after come from the build of the record
*Release run*, whose DEFs are the same files as those of the trial build.

Clock match
-----------

``make check-clock`` on the extracted top, before::

  FAIL hos_top ss u_bank2 mismatch: +20.5 ps against at most 20 ps (pin 523.9 + hos_bank mean 318.2 against the top's mean 821.6 ps)
  PASS hos_top ss u_xbar mismatch: +15.8 ps against at most 20 ps (pin 497.5 + hos_xbar mean 339.9 against the top's mean 821.6 ps)

The clock tree stage trims each partition's feed on placement estimates,
and against the clock tree path of the partition's view, which is its latest
register, not its mean (the bank's view gives 336.2 ps at SS where its
registers' mean is 318.2 ps). Its second trim pass left, by its own
estimate, bank 2 at +9.3 ps and the crossbar at 0.0 ps; extracted, they came
to +20.5 and +15.8 ps at SS. The error between estimate and extraction was
19 to 29 ps in this build, against about 18 ps early to 12 ps late in the
build before, so no fixed correction serves.

The post-route ECO now measures, on the extracted wires at SS and at FF,
each partition's pin arrival plus its registers' mean from its own clock
report (the file that ``make check-clock`` reads), against the mean of the
top's registers, all midway between early and late as the check does. Where
a partition lies more than 10 ps off at either corner, it tries every size
of each delay buffer on that partition's own feed, and keeps the one that
brings the larger of the two figures down most, up to eight times. Only
sizes change, so the tree keeps its wires; the resized buffers are placed
and their nets routed again with the other cells that the stage adds or
resizes. The log::

  clock: top registers 821.6 ps at SS, 460.0 ps at FF
  clock: u_bank2 ss +20.5 ff +7.8 ps against the top's mean, 10 delay buffers on its feed
  clock: clock_delay13688 to BUFx6f_ASAP7_75t_R, u_bank2 ss +8.5 ff +1.7 ps
  clock: u_xbar ss +15.7 ff -0.8 ps against the top's mean, 2 delay buffers on its feed
  clock: clock_delay13704 to BUFx3_ASAP7_75t_R, u_xbar ss +5.6 ff -6.2 ps
  clock: 2 delay buffers resized

=============  ================  ================  ================  ================
Partition      SS before (ps)    SS after (ps)     FF before (ps)    FF after (ps)
=============  ================  ================  ================  ================
bank 0         -3.0              -3.0              +9.0              +9.0
bank 1         -3.5              -3.6              +1.3              +1.2
bank 2         +20.5             +8.5              +7.8              +1.7
bank 3         +9.6              +9.5              +3.7              +3.7
crossbar       +15.8             +5.7              -0.7              -6.2
=============  ================  ================  ================  ================

(``make check-clock``, limit 20 ps; 15 of 16 pass before, 16 of 16 after.)

Shift-mode hold
---------------

Flat timing at FF in the shift mode then missed by 1.2 ps on one end::

  commit_update[0] (in) ... u_commit.tail_order[0]$_DFF_P_/D
  arrival 532.40 ps, required 533.56 ps, slack -1.16 ps

The post-route ECO had met this end's hold in the functional mode only to
+6.5 ps, under its 11 ps margin, because it leaves alone every end with less
than 40 ps of setup slack at SS (the setup margin and about 30 ps for the
smallest delay cell). Moving two partitions' clocks moved the flat design's
mean clock arrival, from which the ports count, by about 2 ps. An end with
25 to 40 ps of setup slack now takes a small buffer (BUFx2, about 15 ps at
SS and 8 ps at FF) in place of a delay cell: two ends took one. Flat timing
at FF in the shift mode is +2.6 ps after. On that end, the flow's setup at
SS after the post-route ECO went from +17.3 to +3.9 ps.

A first version, not kept, gave every end behind an input port 15 ps more
margin, on the reading that the shift mode's ports count from a mean 13.9 ps
earlier than the functional mode's. It put 1,626 delay cells in, 1,610 of
them behind ports. The premise was wrong: timed at the top alone, with the
partitions' views, the shift mode's reference lies 24 ps later than the
functional one; only the flat design, whose mean holds the partitions'
registers, counts from an earlier one.

Slew at a ring input
--------------------

The rebuilt top had the ring input ``ring_in_node[1]`` drive its port
buffer directly, and the post-route ECO grew that buffer into a delay cell
(HB1) for hold. Its two loads lay 89 um away, and the slew buffer placed
at their centre left the delay cell driving that wire: the sign-off's
electrical check failed on 424 ps at the buffer's input against 320 ps. A
delay cell's slew buffer now stands beside it, 10% of the way to its loads,
and takes them all. After the post-route ECO no pin stands over 85% of the
slew limit.

Results
-------

=======================================  ==============  ==============
Top (trial build, four threads)          Before          After
=======================================  ==============  ==============
check-clock                              15 of 16        16 of 16
Flat timing, setup at SS (func)          +16.9 ps        +7.0 ps
Flat timing, hold at FF (func, shift)    +5.4, +0.6 ps   +5.4, +2.6 ps
Sign-off slack, setup and hold           not run         +1.3, +7.1 ps
Sign-off electrical                      not run         pass
=======================================  ==============  ==============

Flat timing before is from the top before the first change (the clock
match alone gave -1.2 ps in the shift mode). The sign-off figures are from
``signoff run signoff/hos_top.toml --only slack,electrical`` on the trial
build; the whole runs are in the record *Release run*.

Open
----

* Setup at SS on the top is thin: +1.3 ps at sign-off, on the end that
  took a small buffer for hold (+3.9 ps by the flow's extraction).
* The clock tree stage still trims on placement estimates and against the
  views' latest register. The post-route ECO corrects what it can by sizes
  alone. A partition that lies off by more than the sizes reach would stay
  off, and ``make check-clock`` would fail.

Crossbar allocation path
========================

The first placed crossbar missed setup by 59.1 ps, on the path from a channel
buffer's head through the allocator to an output register (see First placed
crossbar). The allocation took about 450 ps before the grant, because it
started from the read pointer's one-hot mux over the entries' decoded group
requests and from the thermometer count that says whether the head is valid.
The grant then crossed all 254 um of the bit-sliced switch (177 ps), went
through the AND-OR column (109 ps) and reached a register up to 190 um away
(144 ps).

Fix
---

We changed the RTL in two places and kept every port's cycle behaviour.

* Each buffer keeps its head request in an eight-bit one-hot register,
  ``head_request_q``, which is zero when the buffer is empty. It is formed a
  cycle ahead from the entries, the read pointer, the arriving record and the
  pop, with the pins and the pop in the last gates. The payload mux has its
  own read pointer, ``payload_pointer_q``, so that its 263 loads stay off the
  request path.
* The allocator is built twice, ``u_allocator_west`` for data bits 0 to 127
  (with valid, stale, lane and tag) and ``u_allocator_east`` for bits 128 to
  255. Both have the same inputs and reset, so their priority registers and
  grants are always equal. Synthesis keeps registers as written, so both copies
  survive. The pop and the output clock gates use the west grant.

The change adds 168 flops: 13 per channel for the head request and the second
pointer, and 64 for the second copy's priority state.

The head register relies on the write position being the read pointer plus
the records held, which is true as long as the bank keeps to its credits.

Equality with the original
--------------------------

A scratch testbench ran the changed and the original crossbar side by side
under the same random inputs and compared every output and credit in every
cycle from the end of the first reset. Traffic kept to the credits and ran in
phases: random groups, every channel to one group, two hot groups, each channel
to its own group, full-rate bursts and idle. Resets of 2 to 20 cycles came
every few hundred cycles, with in_valid allowed in the first cycle of the
partition's reset as the bank's channel register gives it. Random fields were
driven while in_valid was low.

====  =======  ======  ===========  ===========  ============  ==========
Seed  Cycles   Resets  Records out  Cycles full  Cycles empty  Mismatches
====  =======  ======  ===========  ===========  ============  ==========
1     100,000  136     286,916      56,427       9,798         0
2     100,000  133     293,917      48,558       14,125        0
3     100,000  111     300,884      56,030       9,088         0
4     100,000  160     292,584      49,023       12,951        0
7     100,000  144     278,509      51,485       14,323        0
====  =======  ======  ===========  ===========  ============  ==========

A full cycle has at least one buffer full, and an empty cycle has every buffer
empty.

The two grant copies and the head requests of both designs were also compared
and never differed. Two deliberate faults in the head register (in_valid left
out of the reset case, and the pop used in reset) were both caught.

Results
-------

Both runs used the same constraints and the partition's own stage scripts
through placement (ideal clocks, SS, 5% derates, 30 ps of uncertainty).

================================  ===========  ===========
                                  Before       After
================================  ===========  ===========
Cells after synthesis             31,671       30,378
Flops                             12,953       13,121
Synthesized area (um2)            5,892.6      5,975.9
Synthesis estimate                met, 1 ps    met, 1 ps
Placed cells (without taps)       35,321       33,526
Utilization                       49.9%        50.5%
Worst setup slack                 -59.1 ps     -34.4 ps
Total negative slack              -2,567 ps    -269 ps
Ends that miss                    151          29
Worst register to register        -59.1 ps     +16.2 ps
Worst register to output          -43.2 ps     -34.4 ps
Worst input to register           +137.5 ps    +5.4 ps
================================  ===========  ===========

The worst register-to-register path after the change::

    channel[1].u_buffer.head_request_q[3]  clock to output   133 ps
    allocator to the grant (AO32)          341 ps
    grant buffer tree across one half      596 ps
    switch column                          789 ps
    group[3].u_output.payload_q[1]         807 ps, required 824 ps, slack +16.2

The grant now settles 341 ps after the clock edge, against about 450 ps
before. The grant's buffer tree still takes some 250 ps over half the width.

The input paths into ``head_request_q`` have 16.9 ps at worst, from
``in_group[5]`` through six cells. Synthesis reports this path at -56 ps,
because its own estimate starts the ports earlier and so it built the pin
logic deeper than it had to. The worst input path (+5.4 ps) is an in_data bit
with a slew buffer in front of its entry flop, which moves from run to run.

Open
----

The 29 failing ends are all register to ``gather_data`` pins, worst -34.4 ps.
The output register and its pin are too far apart, as before, when the bit is
switched in the other half from its group. The register to register path and
the port path through one output register add up to about -18 ps, so moving the
register alone will not close both. Precomputing the masked requests of the
rotating priority, or a faster grant tree, is the next step. We did not run
clock tree synthesis, routing, hold, equivalence or the sign-off bench on the
changed RTL.

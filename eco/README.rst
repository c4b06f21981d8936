Revision B0 of the bank
=======================

Revision B0 changes one rule in the bank's four sub-bank arbiters. A commit
write that has lost its sub-bank to a read in three cycles in a row takes the
SRAM in the next cycle. Each arbiter counts the losses in two bits, so the
change adds eight registers to a bank. The interface specification (section
*Revision A0 and B0 arbiters*, in its B0 form) gives the rule and the
patterns that it makes at the ports.

A0 stays as it is. ``rtl/``, ``tb/``, ``model/`` and ``doc/`` hold revision
A0, and ``make`` builds A0 from them. The B0 change lives here as patches that
``make eco-b0-rtl`` applies to a copy in ``build/eco/b0/``:

========================  ======================================================
Patch                     Changes
========================  ======================================================
``b0/arbiter.patch``      the wait count and the withdrawn read request in
                          ``hos_bank_arbiter``
``b0/documents.patch``    the B0 rule, its cases and its patterns in the
                          interface specification, the counter in the plan, and
                          the new run in the verification document
``b0/model.patch``        a cycle model of the SRAM port under either rule
                          (``hos_port_model``)
``b0/bench.patch``        B0 as the bench's default revision and the
                          ``test=arbiter`` run
========================  ======================================================

The design descriptions ``hos_bank_b0.json`` and ``hos_top_b0.json`` name the
patched copy. The sign-off configurations ``signoff/hos_bank_b0.toml`` and
``signoff/hos_top_b0.toml`` read them. Both configurations are written by
``make eco-b0-configs`` from A0's, so they keep A0's limits, modes and port
budgets, and ``make eco-b0-configs-check`` fails when either configuration
or design description no longer follows its A0 file.

Layout ECO
----------

The ECO starts from a copy of A0's routed bank (``ECO_START``, by default
``build/hos_bank/6_final.odb``) and never writes to A0's folder. The B0 RTL is
synthesized with A0's constraints and settings. ``scripts/eco_patch.py`` then
compares the A0 layout netlist with the B0 netlist by simulation: both get the
same random values on registers, ports and SRAM outputs, matched by name, and
every register input, SRAM input and output is compared. The new registers
belong to one arbiter each. For each arbiter the script looks for the A0 net
or gate input that, gated by a product of the arbiter's new registers, makes
every endpoint agree, and of the sites that do equally well it takes the one
with the fewest gates behind a register, where the gate costs the least time.
It takes the cone of each new register's input from the B0 netlist,
reusing A0 nets wherever they carry the same values and depend on the same
registers and ports. A B0 net that depends on a new register is always
copied, because an A0 net can agree with it on every random value and still
differ in a rare state. An A0 net that two or more copied gates read gets one
buffer for them, so that a path of A0 with little slack takes one load more
rather than one for each copied gate. On the present A0 layout the patch
holds 8 registers and 253 gates, 47 of them such buffers. An endpoint that
still differs would get its whole B0 cone. Before it writes the patch, the
script checks every endpoint of the patched netlist against the B0 netlist
with four further sets of random values.

``scripts/eco_b0_layout.tcl`` applies the patch with OpenROAD's database
commands. Each new register sits beside its arbiter's ``merge_pending``
register, takes that register's clock leaf and scan enable, and goes into its
scan chain just ahead of it. An A0 net that new cells read directly, and
whose driver has less than 12 ps of setup slack in A0, feeds them through one
BUFx2 beside its driver (one net on the present layout, so the ECO adds 262
cells in all). Setup repair may then buffer the nets that the new cells load
and size the new cells, while every A0 cell is held. The new
cells are legalized with every A0 cell locked, those still short of setup on
the global routes take the SLVT flavour, the touched nets are routed again
incrementally, and the rows are filled again.

The equivalence check proves the ECO netlist against the B0 RTL, so the
simulation only has to find the candidates.

Targets
-------

=========================  =====================================================
Target                     Does
=========================  =====================================================
``eco-b0-rtl``             patched copy of the sources in ``build/eco/b0/``
``eco-b0-configs``         the B0 sign-off configurations from A0's
``eco-b0-configs-check``   fails where a B0 configuration or description no
                           longer follows A0's
``eco-b0-bench``           every run of the B0 bench on the B0 RTL in the
                           simulator (``ECO_RUNS`` picks runs by plusargs)
``eco-a0-bench``           the same runs of the A0 bench on the A0 RTL
``eco-b0-synth``           B0 synthesis into ``build/eco/b0/synth/``
``eco-b0-layout``          the patch and the layout ECO into
                           ``build/eco/b0/layout/``
``eco-b0-gds``             GDS of the ECO layout
``eco-b0-views``           LEF and Liberty at SS, TT and FF for the top
``eco-b0-top-gds``         the frozen A0 top with the B0 bank's GDS
``eco-b0-count``           cells added, removed, moved and resized against
                           A0, fill and taps aside; fails over 300 added and
                           moved
``eco-b0-scan``            shift through every chain of the ECO netlist, after
                           checking that each new register is in a chain and on
                           a clock net that clocked A0 registers
``eco-b0-equiv``           the ECO netlist against the B0 RTL
``eco-b0``                 the configuration check, the B0 bench, the count,
                           the scan shift, equivalence, GDS and views
``eco-b0-bad-cases``       the fault runs below; each must fail as stated
=========================  =====================================================

=============================  ==============================================  ================================
Fault run                      Input                                           Expected failure
=============================  ==============================================  ================================
``eco-b0-bench-bad-case``      the B0 bench's arbiter run on the A0 arbiter    the stream shows no write period
``eco-b0-reset-bad-case``      a B0 arbiter whose count survives a core reset  the first write after a reset in
                                                                               a write's wait leaves its gap
                                                                               early
``eco-b0-count-bad-case``      the A0 DEF with every cell one site east        over the limit of 300
``eco-b0-leaves-bad-case``     the ECO netlist with a new register on a clock  clock net that clocks no A0
                               net of its own                                  register
``eco-b0-configs-bad-case``    copies of the configurations, with a line       the B0 bank's configuration does
                               added to A0's bank                              not follow A0's
=============================  ==============================================  ================================

The run record *Revision B0: the arbiter ECO* gives the figures.

Own checks on B0
----------------

``make signoff`` runs the project's own checks on B0 after A0's. Each B0
target runs the A0 rule again in a second make, with B0's files in place of
A0's: the patched RTL for the four-state run, and for the rest the ECO bank's
netlist, extracted wires, DEF, chain list and views from
``build/eco/b0/layout/``. B0's top is A0's top layout with that bank, so the
top's own files are A0's. The crossbar is the same in both revisions, so its
chains and its placement are checked by the A0 targets only. Its files are
still read where a check takes in the whole top (flat timing, clocks, hold
cells and the IR-drop split). Results go to ``build/eco/checks/``.

========================  =========================================  ==========================================
Target                    Runs on B0                                 Fault run (``b0-bad-cases`` runs them all)
========================  =========================================  ==========================================
``xsim-b0``               ``xsim`` on the patched RTL                a B0 arbiter whose loss count is neither
                                                                     reset nor cleared: the gather is never
                                                                     answered
``scan-sim-all-b0``       the bank's chains and the top's chains     A0's, on the B0 bank's chain list
                          through the ECO bank
``latency-pins-b0``       ``latency-pins`` with the ECO netlist      A0's (a limit of 8 cycles)
``flat-timing-b0``        ``flat-timing`` with the ECO netlist and   A0's (the core clock cut to 600 ps)
                          wires
``check-floorplan-b0``    A0's placed top with the ECO bank's view,  the B0 chain list without one new
                          and the ECO bank's final DEF and chains    register
``check-targets-b0``      ``check-targets`` with the ECO layout and  A0's, the SLVT and skew cases on the ECO
                          views, and the B0 sign-off runs' drop      bank
========================  =========================================  ==========================================

The ECO bank has no placed stage of its own, so ``check-floorplan-b0`` holds
its final DEF to the utilization target itself rather than to the placed
figure less the growth to the final layout.

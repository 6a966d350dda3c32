===============
Hand-off views
===============

``make handoff`` builds every level to its final stage and writes its views, then copies them
into one folder a level, ``build/handoff/LEVEL/``, with the port budget record beside them. The
levels are the top (``esinor_top``), the swizzler and the channel. The same views serve all four
channel instances, because the channel is hardened once under one constraint set.

The views of the layout handed off are those of run record *Fifth release sign-off runs*,
whose release run built every level from a clean checkout before it signed them off.

Views
=====

======================  =======================================  ==================================================================
View                    Files                                    How it is made
======================  =======================================  ==================================================================
Layout                  ``LEVEL.gds``, ``LEVEL.def``             The final DEF merged with the cells' layouts. The top's GDS also
                                                                 holds both partitions' GDS. The SRAM macros are empty cells
LEF abstract            ``LEVEL.lef``                            From the routed database. Real shapes within 1 um of the edge,
                                                                 every layer closed further in
Liberty timing view     ``LEVEL.slow.lib``, ``LEVEL.fast.lib``,  One session a corner with that corner's libraries alone, on the
                        ``LEVEL.typical.lib``                    routed database with its own extraction and propagated clocks
Netlist                 ``LEVEL.v``                              Final stage, with the scan chains stitched
Parasitics              ``LEVEL.spef``                           Final stage. ASAP7 has one extraction rule set, so one file
                                                                 serves every corner
Constraints             ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``  The committed constraint set of each mode
Scan chain list         ``LEVEL.scan_chains.txt``                Traced from each ``scan_in`` port of the routed database through
                                                                 every SI and QN: each chain's ports, clock and length, and its
                                                                 flops in shift order with their inversion. The top's list follows
                                                                 each partition chain through that partition's own list
Port budget record      ``budgets.rst``                          The partitions' budgets before and after the rebudget
======================  =======================================  ==================================================================

Note that the top's LEF gives its supply pins only as the shapes within 1 um of the edge, on M1,
M2, M6 and M8, and holds its M9 straps, on which the bumps land, as obstruction. The slow and fast
views are the ones the top reads. The typical view serves only the power and
typical-corner checks of the top's sign-off. Every level's constraints leave out the driving
cell at their inputs when a timing view is written, because it would otherwise be counted into
every arc of the view.

What was checked on each view
=============================

The checks below ran on this layout in the release run of each level (run record *Fifth
release sign-off runs*) unless the table names another run.

====================  ====================================================================  =============================
View                  Check and result                                                       Run
====================  ====================================================================  =============================
GDS                   DRC and LVS of the sign-off passed at every level. The SRAM cells     Release run
                      are empty, so their insides were not checked
Partition LEF         The top was routed against it with no router violations, and the      Release run
                      sign-off's routing check of the top read it: no rule markers
Top LEF               Not read by any check
Partition Liberty     The top's sign-off timed the top by these views at every corner and   Release run
                      compared them with flat timing as in the table below
Top Liberty           Not read by any check
Netlists              Equivalence with the RTL and gate-level simulation passed in each     Release run
                      level's run
SPEF                  Read by flat timing with ``read_spef -path`` for every instance.      ``make checks``
                      Every loaded net was annotated
SDC                   Read by the sign-off at every level, whose sdc, constrained and       Release run
                      exceptions checks passed. Flat timing reads the top's
Budget record         Written from the SDC and the sign-off configuration of the same       None
                      commit. The sign-off's sdc check compares each partition's
                      constraints with the budgets of its configuration
====================  ====================================================================  =============================

The top's sign-off times the partitions by their views alone, so it cannot see paths inside a
partition. Flat timing links every level's final netlist with each instance's own SPEF under the
top's constraints. The two runs compare as follows, in mode ``func``:

==================  ========================  ================================  ==========
Worst slack         By the partitions' views  Flat                              Difference
==================  ========================  ================================  ==========
Setup, slow corner  +6.9 ps                   +5.1 ps, inside ``u_swizzler``    1.8 ps
Hold, fast corner   +8.4 ps                   +6.2 ps, inside each channel      2.2 ps
==================  ========================  ================================  ==========

The views' figures are from the top's release run and the flat figures from ``make checks`` in
the same call. Both flat worst paths lie inside a partition, which the views do not contain. At
endpoints of the top itself the flat run gave +20.7 ps of setup and +8.4 ps of hold. No run compared the views' arcs with the flat paths port by port, and the
sign-off does not judge a partition's Liberty against its own layout.

Masks
=====

The channel and the top are new layouts, so every mask of both is new. The swizzler's layout is
the same as in release 1.2.

Estimates
=========

The SRAM macros have typical views only, which every corner reads, with a 10% derate in the
constraints. Every figure that rests on them is an estimate: the slack of paths into and out of
the macros in the channel's own runs, in flat timing and in the channel's views, and the power
and static drop, which count the macros at the specification's fixed 3 mW and 4 mW.

Not checked
===========

- The top's own LEF and Liberty views, which no check reads.
- The inside of the SRAM cells in the GDS.
- The views against a chip-level context. The budgets at the die edge are the specification's,
  not measured against the depth-test unit or the fabric.
- The chain order for the pattern tools, which the layout writes but the hand-off folder does
  not carry.

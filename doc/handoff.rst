===============
Hand-off views
===============

``make handoff`` builds every level to its final stage and writes its views, then copies them
into one folder a level, ``build/handoff/LEVEL/``, with the port budget record beside them. The
levels are the top (``esinor_top``), the swizzler and the channel. The same views serve all four
channel instances, because the channel is hardened once under one constraint set.

From a clean checkout of commit 068df87 with an empty build folder, ``make handoff`` took 8
minutes 20 seconds on 15 cores and ended without error. Its synthesis netlists and routed and
final DEFs of every level were byte-identical to those of the release build, and its folders
held every view in the table below.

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

The checks below were all run on the release layout (commits a1eb8e2 for the partitions and
96a6717 for the top), in the whole sign-off run of each level (run record *Release sign-off
runs*) unless the table names another run. The release runs of commit 5c159b1 (run record
*Second release sign-off runs*) rebuilt that layout byte for byte from a clean checkout and
repeated every check with the same results.

====================  ====================================================================  ======================================================
View                  Check and result                                                       Run
====================  ====================================================================  ======================================================
GDS                   DRC and LVS of the sign-off passed at every level. The SRAM cells     *Release sign-off runs*
                      are empty, so their insides were not checked
Partition LEF         The top was routed against it with no router violations, and the      *Release sign-off runs*
                      sign-off's routing check of the top read it: no rule markers
Top LEF               Not read by any check
Partition Liberty     The top's sign-off timed the top by these views at every corner       *Release sign-off runs*
                      (+22.7 ps setup, +4.1 ps hold) and compared them with flat timing
                      as in the table below
Top Liberty           Not read by any check
Netlists              Equivalence with the RTL and gate-level simulation passed in each     *Release sign-off runs*
                      level's whole run
SPEF                  Read by flat timing with ``read_spef -path`` for every instance.      *Release sign-off runs*
                      Every loaded net was annotated
SDC                   Read by the sign-off at every level, whose sdc, constrained and       *Release sign-off runs*
                      exceptions checks passed. Flat timing reads the top's
Budget record         Written from the SDC and the sign-off configuration of the same       None
                      commit. The sign-off's sdc check compares each partition's
                      constraints with the budgets of its configuration
====================  ====================================================================  ======================================================

The top's sign-off times the partitions by their views alone, so it cannot see paths inside a
partition. Flat timing links every level's final netlist with each instance's own SPEF under the
top's constraints. The two runs compare as follows, in mode ``func``:

==================  ========================  ================================  ==========
Worst slack         By the partitions' views  Flat                              Difference
==================  ========================  ================================  ==========
Setup, slow corner  +22.7 ps                  +14.2 ps, inside ``u_swizzler``   8.5 ps
Hold, fast corner   +4.1 ps                   +2.8 ps, inside ``u_channel3``    1.3 ps
==================  ========================  ================================  ==========

The views' figures are from *Release sign-off runs* and the flat figures from ``make checks`` in
the same checkout, on the same layout. Both flat worst paths lie inside a partition, which the views do not contain.
At endpoints of the top itself the flat run gave +31.9 ps of setup and +11.0 ps of hold. No run
compared the views' arcs with the flat paths port by port, and the sign-off does not judge a
partition's Liberty against its own layout.

Release 1.3
===========

Release 1.3 changes the channel by metal alone. Bit 1 of META_CONTROL reads FILL_ERROR, which a
metadata fill with an error response sets (interface specification, *Registers*), and the
driver recovers from it as the integration notes give under *Metadata fill errors*. No cell was
added, removed, moved or resized in the channel, and the top and the swizzler are those of
release 1.2, so the channel's pins, abstract and outline are unchanged and the top needs no new
floorplan or routing.

``make handoff`` writes the views of release 1.3 into ``build/handoff/release_1.3/`` beside those
of 1.2. The channel's layout, netlist, parasitics, Liberty views and chain list there are the
changed channel's, and chain 9 of each channel holds the flag's flop (982 flops). The top's GDS
holds the changed channel, and its chain list follows the changed channel's list. The folder also
holds ``fill_error_spares.txt``, the spare cells that the change took over, and
``esinor_channel.changed_layers.txt``, the layer by layer comparison of the 1.2 and 1.3 channel
GDS.

The masks to remake for the channel are V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6. The change
adds M1 shapes only as the lower plates of its V1 vias, each inside a cell's M1 pin, so the
merged M1 geometry is unchanged. Front-end layers, V0 and the layers above M6 are unchanged.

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

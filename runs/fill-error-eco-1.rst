Fill-error change by metal
==========================

Release 1.3 adds FILL_ERROR, bit 1 of META_CONTROL, to the channel as a metal-only change of the
signed-off 1.2 layout (commit 4404dde's layouts, rebuilt byte for byte by the current tree). The RTL
change is ``eco/fill_error_rtl.patch``. Its synthesized netlist adds exactly one register,
``u_meta.u_regs.fill_error_q``, and changes the next state of exactly one other,
``u_meta.u_regs.u_node.outgoing_q[1]`` (read data bit 1 of the ring's output register), which the
plan checks over 4,096 random register states before it does anything else.

The plan
--------

The flag takes the flop of spare group x5y2, and its set, clear and next-state gates take NAND2,
NOR2, AO22 and AOI22 cells of groups x5y1, x5y2 and x5y3, next to the AXI R register and the
register node's decode. The taps were found by their values: the node match, the META_CONTROL
select, the ring node's advance, the packet's write and data bit 1, the R register's valid, ID
bit 0 and both response bits, and a buffered copy of the inverted core reset. The flop is
clocked by ``clknet_leaf_433_clk``, whose buffers reach the clock port with no clock gate above
them, and is stitched into chain 9 between ``u_issue.u_ar_queue.valid_q`` and
``count_q[1]``, both on that leaf. Chain 9 grows from 981 to 982 flops.

The cells taken over, as ``eco/fill_error_spares.txt`` lists them with the pins taken off the ties:

======================  ================  ====================================================
Spare cell              Master            New function
======================  ================  ====================================================
``spare_x5y2_flop``     SDFHx1            the flag (QN is its inverse)
``spare_x5y3_nand2_0``  NAND2x1           not (node match and META_CONTROL select)
``spare_x5y3_nor2_0``   NOR2x1            write and data bit 1
``spare_x5y3_nand2_1``  NAND2x1           not (advance and write_one)
``spare_x5y3_nor2_1``   NOR2x1            the clearing write
``spare_x5y2_nand2_0``  NAND2x1           not (META_CONTROL select and a read)
``spare_x5y2_nor2_0``   NOR2x1            the read term: select, read and flag
``spare_x5y1_nand2_0``  NAND2x1           rresp not OKAY
``spare_x5y1_nor2_0``   NOR2x1            R valid and ID bit 0 (a metadata beat)
``spare_x5y2_nand2_1``  NAND2x1           not (a fill error)
``spare_x5y2_ao22``     AO22x1            not (flag and no clear), an OR with two pins on the tie
``spare_x5y2_aoi22``    AOI22x1           the flag's next state, with the core reset
``spare_x5y3_inv_0``    INVx1             inverse of the multiplexer gate output ``_046169_``
``spare_x5y2_nor2_1``   NOR2x1            that output AND NOT the read term, to the gate's load
======================  ================  ====================================================

The change's 35 nets are its 14 new ones (``eco_*``), the six tie nets of groups x5y1 to x5y3,
the clock leaf ``clknet_leaf_433_clk``, the scan enable ``net9023``, the hop's net ``_003784_``,
the cut net ``_046169_`` and the taps (``_001790_``, ``_001791_``, ``_003794_``, ``_015022_``,
``_046184_``, ``net10138``, ``net1071``, ``net2175``, ``net4160``, ``net5918``, ``net9620``).

The read term (the select, not a write, and the flag) took three tries:

==================================================  ================================================  ============
Where the term joins bit 1                          Result on the extracted layout                    Run
==================================================  ================================================  ============
AO22 at the output register's D pin, 200 um away    0.58 ns of slew at ``spare_x0y0_inv_0/A``         ``eco-ch1``
                                                    (limit 0.32), the electrical check failed
Same, the term's two inputs repeated by six         setup -8.9 ps at ``outgoing_q[1]/D``, four        ``eco-ch2``
spare inverters                                     x1 inverters took 415 ps from the node match
Inside the read multiplexer, as an AND of one       setup +24.1 ps, the 1.2 figure                    ``eco-ch3``
gate's output with the term's inverse
==================================================  ================================================  ============

For the third, the plan tries every gate output with a single load in the register's fan-in (137
of them), forces the term onto it as an AND with its inverse or as an OR, and keeps those where the
register's next state then equals the patched netlist's while its clock gate is open. Fifteen
outputs of the multiplexer's AND-OR tree qualify, and the plan takes the one with the most setup
slack in the 1.2 timing (``_084222_``, OA332x1, +166.5 ps; the endpoint's worst path has
+110.6 ps), so the two added gates sit off the endpoint's worst path. Every tap and gate lies
within 25 um of the decode, and the result reaches the output register over the multiplexer's own
buffered path.

The edit stage times the change before any metal is drawn, on wires estimated from placement:

===================================================  ===================  ===================
Pin                                                  Hold, fast corner    Setup, slow corner
===================================================  ===================  ===================
``spare_x5y2_flop/D`` (the flag's next state)        +43.4 ps             +312.9 ps
``spare_x5y2_flop/SI`` (shift hop in)                +19.2 ps             +709.1 ps
``u_issue.u_ar_queue.count_q[1]/SI`` (hop out)       +24.4 ps             +704.7 ps
``u_meta.u_regs.u_node.outgoing_q[1]/D``             +145.8 ps            +12.3 ps
===================================================  ===================  ===================

It also fails on any slew or load limit that a pin of the change breaks on those wires. That check
was seen to fail once, on the third plan with two repeating inverters left out, at five pins
(``spare_x1y0_inv_0/A`` 443 ps against 320).

Routing
-------

The change moves 46 pins and makes 14 nets. The 35 nets that gain or lose a pin (the 14 new ones,
the taps, the clock leaf, the scan enable and the hop's net, the cut net and the four groups' tie
nets) lose their wiring and are routed alone, in a session from the edited DEF where every other
net, 67,094 of them with 1,696,033 shapes, is held as special wiring. Rule wires of the clock tree
get an obstruction of their double spacing on M4 to M6, which the router otherwise does not keep
to a held net. Detailed routing took 5.5 s, 1,030 um of wire, with 0 violations in the router's
own check of the whole layout afterwards. The 35 routed nets are spliced into the edited DEF, and
every other net's DEF text is the 1.2 text byte for byte.

=========================================  ====================  ====================
Figure (layout flow, extracted)            Release 1.2           Release 1.3
=========================================  ====================  ====================
Setup / hold, channel                      +24.1 / +7.5 ps       +24.1 / +7.5 ps
Flat setup / hold, channels, func, slow    +33.7 / +18.4 ps      +33.1 / +18.4 ps
Flat setup / hold, channels, func, fast    +190.2 / +7.5 ps      +190.6 / +7.5 ps
Cells, channel (routed, no fill)           66,520                66,520
Chain 9 of each channel                    981 flops             982 flops
=========================================  ====================  ====================

The channels' flat setup moved by 0.6 ps at ``u_meta.u_tags.reserved_q[39]``, a path that
shares a tapped net. The flat figures of the whole hierarchy are unchanged, since the worst
paths lie in the swizzler (+5.1 ps setup, +6.4 ps hold).

Masks
-----

``scripts/gds_layer_diff.py`` compared the 1.2 and 1.3 channel GDS by XOR of each layer: V1, M2,
V2, M3, V3, M4, V4, M5, V5 and M6 changed. M1 gained 20 shapes, the lower plates of the new V1
vias, all inside cell pins, so its merged geometry and mask are unchanged. The front-end layers,
V0 and the power layers are unchanged. The sign-off's frozen check counts those M1 shapes, so M1
is left out of its frozen layers.

Sign-off
--------

Both configurations ran whole with ``--record`` on the layouts of commit 7897d0f, alone on the
machine (``-j 14``), and wrote their figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS esinor_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS esinor_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       27 of 27 items passed
   PASS  levels       2 of 2 items passed

=======================================  ======================  ======================
Figure                                   Release 1.2             Release 1.3
=======================================  ======================  ======================
Channel setup / hold, sign-off           +30.2 / +7.0 ps         +29.6 / +7.0 ps
Top setup / hold by views, sign-off      +25.8 / +7.6 ps         +25.8 / +7.6 ps
Flat setup / hold, slow                  +5.1 / +18.4 ps         +5.1 / +18.4 ps
Flat setup / hold, fast                  +190.2 / +6.4 ps        +190.6 / +6.4 ps
Cells added, removed, moved, resized     none                    0, 0, 0, 0 (both)
``nets_rerouted``, channel               none                    35 (the change's 35)
Spare cells, unused / taken over         2,064 / 0               2,008 / 56
SLVT share, chip                         14.7%                   14.7%
Static drop, channel VDD / VSS           0.79% / 0.79%           0.79% / 0.79%
Static drop, top VDD / VSS               1.21% / 1.28%           1.21% / 1.28%
Power, workload, TT                      240.1 mW                240.1 mW
Coverage, channel / top (branches)       98.9% / 99.0%           98.9% / 99.1%
Mutants, channel / top                   29 of 30 / 29 of 30     29 of 30 / 29 of 30
=======================================  ======================  ======================

The channel lost 0.6 ps of sign-off setup. Its worst path is unchanged, and the tapped nets now
carry one more pin each and were routed again. Hold did not move, since every other net, the
clock tree's included, kept its wiring and the flag's leaf gained one sink. The top's figures
are those of 1.2, as its layout is. ``make eco-checks`` passed all eight steps on the same
layouts: the unit tests, the four-state reset check, the bad spare lists, the chain and spare
check and the shift simulation of the changed channel and of the top, the Vt mix, flat timing
and the clock trees.

The first whole run of the top failed its frozen check: the top's DEF was then a copy of the 1.2
DEF, and the command refuses a start that is the final layout itself. The 1.3 top is now the 1.2
top read with the changed channel's abstract and written again, which differs only in the member
order of its placement groups, and all 27 frozen items pass.

Top mutant proof
----------------

The top's mutant check ran once alone on the machine (``--only mutants``, nothing beside it):
10 min 33 s, 29 of 30 and 20 of 20 caught. Its model conversion peaked at 17.6 GB in each of two
Yosys processes, 36.7 GB for the machine. The survivor (``esinor_chan_window.sv:288``, a bit of the
last-pick bucket) was not tried for equivalence: the command noted that survivors are not tried
for differences that no output uses when the design is too large. So the proof did not run, and
memory did not stop it this time. In both whole runs of ``esinor_top_eco`` (``-j 14``) the
equivalence attempt on the survivor was killed instead (``yosys exited with -9``).

Failed run
----------

The first whole sign-off of the changed channel was killed by the kernel's memory limit at
21:20, 25 minutes in, while a CI rehearsal and the project's checks ran beside it (its python
process held 15.6 GB). It was started again alone.

Not checked
-----------

The release run of 1.3 (one ``make signoff`` with ``--release`` from a clean checkout) was not
made, so the record rows of ``esinor_channel_eco`` and ``esinor_top_eco`` have not yet been
compared by a run. The CI steps ran once on a clean checkout of commit 2a8cf5b with an empty home
folder (``.ci/run``): 31 passed, 0 failed, in 27 minutes 50 seconds, and the change's layout
stage there rebuilt the changed channel's routed and final DEF and the 1.3 top's DEF byte for
byte. ``make handoff-eco`` was run on this tree, not from a clean checkout.

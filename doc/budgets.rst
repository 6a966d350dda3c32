Port budgets
============

The channel partition is hardened once and placed four times, so one constraint set has to hold for
every instance. Its port budgets are therefore taken from the worst of the four contexts at the top,
not from the nearest one. The swizzler has a single instance, but its budgets are set the same way.
This record gives each budget as first set, with its derivation, and the budgets after the single
rebudget from flat timing.

A budget is the input or output delay that the partition's SDC places on a port, counted from the mean
clock arrival at the partition's registers. An input budget is the time that the top may spend before
the signal reaches the pin, and an output budget is the time that the top and the receiving block may
spend after it. Times are in ps at the slow corner (SS, 0.63 V, 100 C) with the 5% derate.

Figures used
------------

The derivations use a few round figures. They are estimates from the kit's tables and the floorplan,
not measurements of this layout.

==========================================  ==========  ===============================================
Figure                                      Value       Source
==========================================  ==========  ===============================================
Clock period                                833 ps      specification
Setup uncertainty                           25 ps       specification
Clock-to-output of a port register          90 ps       DFFHQNx1 (RVT, SS), 3 fF, late derate
Buffered wire                               0.65 ps/um  65 um segments of M4/M5 with a BUFx4 each
Port buffer and wire at a top-level port    20 ps       buffer at the port and up to 4 um of wire
Spread of port registers about the mean     30 ps       sign-off's port-register limit for ASAP7
==========================================  ==========  ===============================================

The floorplan puts the four channels (about 190 by 94 um) on the east edge, channel 0 north, with 8 um
between them. The top's strip (about 32 um wide) runs the full height west of the channels, with the
crossbar at mid-height and an edge register beside each channel. The swizzler (about 30 by 240 um) sits
on the west edge.

Channel
-------

=========================================  =====  ======  ====================================================
Ports                                      Dir.   Budget  Worst context
=========================================  =====  ======  ====================================================
``req_valid``, ``req_data``                in     300     edge register at the far corner of the strip
``rst_sync_n``, ``channel_index``          in     150     reset pipeline flop beside the clock pin
``rst_n``                                  in     none    no clock, 695 max delay to the three AXI valids
``credit_return``                          out    550     end instance to the credit counter at mid-height
``axi_*`` inputs and outputs, ``rsp_*``    both   470     any instance, to the east-edge ports
``cfg_*`` inputs                           in     320     channel 3 to the swizzler's south end
``cfg_*`` outputs                          out    650     as above
``scan_in``, ``scan_out`` (func)           both   330     channel 0 to the south-edge scan ports
=========================================  =====  ======  ====================================================

Requests come from the top's edge register beside each channel. In the worst instance that register
sits at a corner of the strip, up to 94 um along the channel's west edge and 32 um across the strip from
the far pin, so the top needs 90 + 130 x 0.65 + 30 = about 205 ps. The budget of 300 ps leaves the top
about 100 ps of margin, and the channel still has 833 - 25 - 300 = 508 ps from the pin to its input
register.

The credit return is registered in the channel. Its worst reader is a credit counter at mid-height,
which for an end instance lies up to two channel heights (about 190 um) away: 125 ps of wire, about
150 ps for the add and the send decision, 20 ps of setup and 30 ps of spread give 325 ps. The budget of
550 ps gives that path room and leaves the channel 258 ps, which covers its clock-to-output and pin
drive (about 120 ps).

The AXI and read-return ports go straight to the top's east-edge ports, 4 um away, with no logic. The
top's own budget there is the specification's 420 ps. The top adds a port buffer and the short wire
(20 ps), and the channel's port registers may lie 30 ps from the top's mean arrival, so the channel takes
420 + 20 + 30 = 470 ps on both sides. Every instance has the same context here.

The register ring enters each channel on its north edge and leaves on its south edge. The longest hop
runs from channel 3's south edge to the swizzler's south end, about 250 um, which takes about 160 ps
buffered. Every ring node registers its outputs, so an input sees a clock-to-output, that wire and the
spread: 90 + 160 + 30 = 280 ps, budgeted at 320 ps. The receiving node decodes the packet before its
register, so the output side takes the rest: with 650 ps out, the sender keeps 833 - 25 - 650 = 158 ps
for its clock-to-output and pin drive (about 120 ps), the receiver keeps 833 - 25 - 320 = 488 ps, and
the hop's wire may take up to 808 - 158 - 488 = 162 ps when both use their whole share.

The scan ports of channel 0 lie about 450 um from the top's scan ports on the south edge, about 300 ps
buffered. They carry no data in functional mode, so 330 ps covers that wire and nothing more. Shift mode
gives them 4,000 ps of its 10 ns period.

The reset pipeline ends in a flop per partition beside its clock pin, and the channel index is tied
at the top. Both get 150 ps, which leaves the channel 658 ps to fan ``rst_sync_n`` out to its control
flops.

``rst_n`` is the top's raw core reset, on the west edge beside ``rst_sync_n``. It has no clock and
only gates ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``, so it takes no input budget. Its bound
is a maximum delay of 695 ps to those three outputs: their 470 ps output budget, the 25 ps setup
uncertainty and 200 ps from the pin through the gate. It has no hold requirement, because when it rises the queues are still in reset
and the valids stay low.

Swizzler
--------

=========================================  =====  ======  ====================================================
Ports                                      Dir.   Budget  Worst context
=========================================  =====  ======  ====================================================
``dt_req*`` inputs and ``dt_req*_ready``   both   380     straight to the top's west-edge ports
``stop``, ``rst_sync_n``                   in     150     stop flop in the strip beside the swizzler
``plane_*``                                out    550     far end of the swizzler to the crossbar
``cfg_*`` inputs                           in     320     ring hop from channel 3, as for the channel
``cfg_*`` outputs                          out    650     as above
``scan_in``, ``scan_out`` (func)           both   330     as for the channel; shift mode 4,000
=========================================  =====  ======  ====================================================

The intake ports reach the swizzler's west pins from the top's west-edge ports with no logic, so the
specification's 330 ps grows by the port buffer and the spread to 380 ps.

``stop`` comes from a flop in the strip next to the swizzler: 90 ps plus a short wire and the spread
make 150 ps. The swizzler then has 658 ps to fan the stall out to the enables of its whole pipeline
(about 7,000 flops behind about 1,200 clock gates in the first synthesis).

The plane requests leave registered and cross up to 120 um (half the swizzler's height) to the
crossbar at mid-height. The crossbar computes the write slot of each of the four requests in its
channel FIFO, which takes about 250 ps, so with wire, setup and spread the top needs about 380 ps. The
budget of 550 ps leaves the swizzler 258 ps for clock-to-output and drive.

Top
---

The top's port budgets are the specification's and are not derived here: 330 ps at the intake, 420 ps
at the AXI and read-return ports and 4 ns at the ring ports, against ``ring_clk``. The scan ports and
``test_mode`` carry no data in functional mode, so there they get a token 100 ps. In shift mode they take
3 ns.

The top's ``rst_n`` reaches the twelve AXI valid ports through the channels' gates. A maximum delay
of 845 ps bounds that path, the ports' 420 ps output budget, the 25 ps setup uncertainty and 400 ps
inside the block, of which a channel takes 200 ps from its ``rst_n`` pin.

Every top port has a buffer of its own at the top level. For the ports that face a partition pin it is
an SLVT BUFx3 in the edge gap, in line with the port's track. Measured at SS on the routed top with the
flow's extraction (run top-port-buffers-2), the buffer costs each group less than the 20 ps allowed
above, because the port pin or the partition's output drives a lighter load behind it:

========================  ============  ========
Ports                     Buffer delay  Net cost
========================  ============  ========
AXI inputs                18.4 ps       15.2 ps
AXI outputs               22.3 ps       13.1 ps
``rsp`` outputs           25.5 ps       12.2 ps
Intake inputs             18.9 ps       14.3 ps
Intake ``ready`` outputs  21.9 ps       8.9 ps
========================  ============  ========

The AXI inputs into the channels have the least room, because the channels' registers are clocked
earlier than the top's and the budget counts from the top's mean. The top nevertheless adds no buffer
ahead of the channels' clock pins, because these inputs keep their setup without one and their hold
is the tighter side (see *Third rebudget*).

Changes before the rebudget
---------------------------

The ring ports were first set at 500 ps on both sides. The first placement of the swizzler (placed
timing at SS) missed by up to 110 ps on paths from ``cfg_in_data`` through the ring node's
decode, because 500 ps at the input overstated what a registered neighbour needs. The split was moved to
320 ps in and 650 ps out, which keeps the sum consistent for the longest hop.

Rebudget
--------

The rebudget rests on the first flat timing of the whole hierarchy (run record *First flat timing of
the whole hierarchy*): every level at its final stage, the four channel instances and the swizzler
linked into the top, each with its own extracted parasitics, timed under the top's functional
constraints at each corner in a session of its own. For each port group we took the worst slack of the
paths through it, over all instances of the partition. The setup side of a budget (the ``-max`` delay)
is decided by the setup slack at the slow corner, and the hold side (the ``-min`` delay) by the hold
slack at the fast corner. The other corner gave every group at least 11 ps more. Paths through
the channel's SRAMs rest on their typical-only views, so their figures are estimates.

A budget is written as (hold side, setup side) in ps, which are the ``-min`` and ``-max`` delays of the
SDC. The budgets are the same in both modes, except the scan ports, which take 4,000 ps on the setup
side in mode ``shift``. ``scan_en`` is held by case analysis and ``test_mode`` is read by no logic, so
neither has a budget, and ``clk`` is the clock.

Channel:

=====================================================  ====  ========  ==========  ==========  =========
Ports                                                  Dir.  Before    After       Slow setup  Fast hold
=====================================================  ====  ========  ==========  ==========  =========
``req_valid``                                          in    (0, 300)  (0, 300)    199.1       85.4
``req_data``                                           in    (0, 300)  (0, 300)    117.8       76.3
``rst_sync_n``                                         in    (0, 150)  (0, 150)    100.1       89.5
``channel_index``                                      in    (0, 150)  (0, 150)    untimed     untimed
``credit_return``                                      out   (0, 550)  (0, 550)    85.7        88.4
``axi_*`` inputs and outputs                           both  (0, 470)  (-20, 470)  48.7        1.3
``rsp_*``                                              out   (0, 470)  (-20, 470)  171.8       8.3
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``   in    (0, 320)  (0, 320)    248.1       50.0
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``  out   (0, 650)  (0, 650)    226.0       50.0
``scan_in``                                            in    (0, 330)  (0, 330)    163.5       63.6
``scan_out``                                           out   (0, 330)  (0, 330)    82.4        156.7
=====================================================  ====  ========  ==========  ==========  =========

``rst_n`` has no clock and no budget to rebudget. Its 695 ps maximum delay to the three valids stands
as set.

Swizzler:

=====================================================  ====  ========  ==========  ==========  =========
Ports                                                  Dir.  Before    After       Slow setup  Fast hold
=====================================================  ====  ========  ==========  ==========  =========
``dt_req0_*``, ``dt_req1_*`` (valid, data)             in    (0, 380)  (-20, 380)  135.2       -6.8
``dt_req0_ready``, ``dt_req1_ready``                   out   (0, 380)  (-20, 380)  135.2       -6.8
``stop``                                               in    (0, 150)  (0, 150)    91.0        95.5
``rst_sync_n``                                         in    (0, 150)  (0, 150)    143.3       109.3
``plane_*``                                            out   (0, 550)  (0, 550)    43.6        35.7
``cfg_in_valid``, ``cfg_in_data``, ``cfg_out_ready``   in    (0, 320)  (0, 320)    226.0       120.3
``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``  out   (0, 650)  (0, 650)    208.6       44.4
``scan_in``                                            in    (0, 330)  (0, 330)    375.1       51.4
``scan_out``                                           out   (0, 330)  (0, 330)    184.5       209.9
=====================================================  ====  ========  ==========  ==========  =========

The flat run grouped ports by name, not by direction. Both intake rows therefore show the figures of
its ``dt_req*`` group, and the ring rows those of its ``cfg_in_*`` and ``cfg_out_*`` groups, each of
which also holds one ready of the other direction (``cfg_in_ready``, ``cfg_out_ready``). Over the
whole design the slow corner gave +13.9 ps of setup and +12.5 ps of hold slack, and the fast corner
+203.5 ps of setup and -6.8 ps of hold.

Every group kept positive setup slack at both corners, so no setup side moved. The hold miss lies on
the intake, from the top's west-edge ports into the swizzler's skid registers. The top's budget counts
from its own mean clock arrival, and the swizzler's registers are clocked later, by the depth of the
swizzler's own tree, so a path that meets the 0 ps hold budget at the partition misses it at the top.
The AXI and read-return ports of the channel have the same structure and kept only 1.3 and 8.3 ps.
These three groups are the only ones under 10 ps of hold slack, and the next lowest had 35.7 ps
(``plane_*``). Their hold side moved to -20 ps, which makes each partition repair hold for the later
clock. A 20 ps hold margin inside the channel had closed the ``axi_*`` case in an earlier layout, but
it took the channel from 1,662 to 6,084 hold buffers, so the budget was moved instead.

After the rebudget, all three levels were laid out again at RTL freeze and timed flat in both modes at
both corners, each of the four channel instances with its own parasitics (run record *Flat timing at RTL
freeze*). That run reports the worst slack by instance rather than by port group, so the groups' own
slack after the move was not measured. Setup and hold are met at every instance:

==============================  ===================  ===================
Corner, mode ``func``           Before the rebudget  After the rebudget
==============================  ===================  ===================
slow, setup / hold              +13.9 / +12.5 ps     +4.9 / +24.7 ps
fast, setup / hold              +203.5 / -6.8 ps     +195.8 / +9.8 ps
==============================  ===================  ===================

The worst hold at the fast corner is now a scan input inside the swizzler (+9.8 ps), and the swizzler's
intake and the channels' AXI ports are no longer the worst paths. The layout at RTL freeze spends 1,315
hold buffers in each channel behind the ``axi_*`` inputs and 1,834 in the swizzler behind ``dt_req*``
(design specification, *Cells as routed*).

Second rebudget
---------------

The first move gave the three groups far more hold margin than the flat miss asked for. The intake
had missed by 6.8 ps and the AXI ports had kept 1.3 ps, yet both moved by 20 ps, and the partitions
paid for it in hold buffers (7,094 of them behind these ports). We moved the hold side back to what
flat timing needs plus a few ps, since hold inside a block reads a few ps worse in flat timing than
alone:

=====================================  ====  ==========  ==========
Ports                                  Dir.  Before      After
=====================================  ====  ==========  ==========
Channel ``axi_*``                      both  (-20, 470)  (-8, 470)
Channel ``rsp_*``                      out   (-20, 470)  (-8, 470)
Swizzler ``dt_req0_*``, ``dt_req1_*``  both  (-20, 380)  (-15, 380)
=====================================  ====  ==========  ==========

The swizzler's intake was first tried at -12 ps, which left it +3.3 ps of flat hold at the fast
corner. At -15 ps it keeps +6.6 ps. All other budgets, and every setup side, are unchanged.

With the new budgets all three levels were laid out again on the RTL before the dirty-victim fix, with a setup repair on the extracted
parasitics after detailed routing (the top had lost 15 ps between global routing and extraction,
and ended at -7.4 ps without it), and timed flat in both modes at both corners:

==============================  ===================  ===================
Corner, mode ``func``           -20 ps budgets       New budgets
==============================  ===================  ===================
slow, setup / hold              +7.3 / +24.7 ps      +9.0 / +23.9 ps
fast, setup / hold              +194.3 / +10.1 ps    +191.2 / +6.6 ps
==============================  ===================  ===================

The worst fast-corner hold is again on the swizzler's intake (``intake_data_q`` inputs). The hold
buffers behind input ports fell from 1,640 to 1,316 in each channel and from 1,870 to 1,619 in the
swizzler, and the routed block from 340,938 to 336,034 cells. Most of the channel's port chains stay
on ``axi_rdata`` (929), because its capture registers are clocked later than the mean arrival that
the budget counts from, and the 8 ps hold uncertainty comes on top of the budget.

The layout of commit 0d703f4 adds the dirty-victim fix in the channel and a buffer at every top
port, with one ahead of each channel's clock pin. Timed flat, it met at +14.2 ps setup and +9.4 ps
hold (run record *Flat timing of the release layout*). The layout of release 1.0, which the release
sign-off built from commit 5c159b1, meets at +14.2 ps setup and only +2.8 ps hold, at
``u_resp.rdata_q[49]`` of ``u_channel3`` (run record *Second release sign-off runs*). A channel of
that layout has 1,436 hold chains behind its input ports, 803 of them on ``axi_rdata`` (``make
cell-breakdown`` on that layout).

Third rebudget
--------------

Release 1.1 synthesizes the top with the partitions' timing views, so the crossbar's queues and the
credit FIFO rows get clock gates. The top's registers are then clocked about 16 ps earlier against
the channels' clock pins than in release 1.0. Laid out that way, with the channel's AXI inputs at
-8 ps, the top alone missed hold by 1.2 ps at ``u_channel3/axi_rdata[182]`` at the fast corner, and
its hold repair could not mend the eight paths from the AXI ports into the channels, although they
keep 99 ps of setup or more.

=====================================  ====  ==========  ==========
Ports                                  Dir.  Before      After
=====================================  ====  ==========  ==========
Channel ``axi_*``                      in    (-8, 470)   (-16, 470)
=====================================  ====  ==========  ==========

The channel then pads its AXI data inputs a little more (78 more cells a channel), and the top's
miss moved to ``axi_rvalid`` and ``axi_arready`` (-1.3 ps), whose paths inside the channel meet the
new budget without padding. The buffer ahead of each channel's clock pin, which release 1.0 put in
for the setup of these inputs, is therefore left out in 1.1. That gives the inputs about 12 ps of
hold (+9.7 ps at the worst), their setup keeps 16 ps or more, and the channels' outputs to the top keep 38 ps of hold or
more. The top alone then meets at +16.6 ps setup and +9.6 ps hold, and flat timing decides the
result (run record *Area recovery*).

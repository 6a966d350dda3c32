Partitions with the new channel ports and swizzler outline
==========================================================

The channel was laid out again from synthesis once ``axi_rready`` and ``axi_bready`` had flops of their
own (58,836 cells and 16,659 flops, then 59,299 cells after a change of the synthesis settings), and the
swizzler got a new outline. Both route clean and meet setup and hold on the flow's extraction.

Swizzler outline (swizzler-final-4)
-----------------------------------

The swizzler started at 66.9% against its 68%, because the outline rounded its height up to the 4.32 um
grid and then its width up to the 0.432 um grid, and a 27 um wide block loses 1.6% on one width step.
The width is now rounded to the nearer grid line, and of the two heights on either side of the exact one,
the outline takes the one that keeps the plan's aspect (30:240) better. The swizzler is now 27.648 by
220.320 um (aspect 0.1255), and check_floorplan reads:

::

    start utilization 0.679 (target 0.68, core 6091.4 um2, cells and macros 4133.4 um2)

(swizzler-route-3, the netlist of 21,057 cells; the later netlist gives 0.683).

The channel keeps its height of 103.680 um under the same rule (202.176 or 202.608 um wide with the
netlist, 62.0%). The die stays at
281.664 by 453.600 um, since the channel stack sets it.

Strips along the partition edges (channel-w32-route-3 to -5)
------------------------------------------------------------

To keep the channel's own vias off its edge pins (see top-route-4), we first blocked M3 and M5 in a 0.5 um
strip along both the east and the west edge of each partition. On the channel's west edge that left 107
shorts with the strip: the block grid's first M5 straps stand 0.3 um from that edge, so with M3 blocked as
well the pins there had no way in (channel-w32-route-3). With the strip on the east edge alone the channel
routed clean (channel-w32-route-4), but on the next netlist 24 M2 shorts appeared between cells placed
within the strip, which could no longer leave it upwards (channel-w32-route-5, extraction stopped on them).
The cause of the top's markers turned out to be the abstract's grown shapes, not the channel's vias, so
the strips inside the partitions were dropped. Only the top blocks M3 and M5 at the partitions' east edges.

Hold margin (channel-w32-cts-8)
-------------------------------

Flat timing of the routed chip (make flat-timing, on channel-w32-final-7 and top-route-7) missed hold at
the fast corner on ``axi0_rdata`` into channel 0, which the channel alone and the top's view both meet:

::

    u_channel0/u_resp.meta_r_data[56]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  314.0  310.9   -3.1 (VIOLATED)
    flat timing: FAIL at fast: setup 202.1 ps, hold -3.1 ps

A hold margin of 20 ps in the channel, in place of 10, took the tree stage from 1,662 to 6,084 hold
buffers (+244 um2, +1.8% of the channel's cells) for a miss of 3 ps at one channel's read data inputs, so
it was not kept. The miss is open: it comes from the top's clock at channel 0 against the port
budget's reference, and belongs with the AXI input hold budget.

Figures
-------

==================================  ===================  ===================  ===================
figure                              channel-w32-route-4  channel-w32-route-5  channel-w32-final-6
==================================  ===================  ===================  ===================
netlist (cells)                     58,836               59,299               59,299
outline (um)                        202.176 x 103.680    202.608 x 103.680    202.608 x 103.680
placed WNS (ps)                     +13.0                +9.6                 +9.6
setup / hold WNS after the tree     +1.2 / +9.3          +2.9 / +10.0         +2.9 / +10.0
strip on the east edge              yes                  yes                  no
router violations                   0                    24 (M2 shorts)       0
setup / hold WNS, extracted (ps)    +17.4 / +10.5        not run              +18.2 / +9.8
==================================  ===================  ===================  ===================

The swizzler (swizzler-final-4, 21,141 cells) placed at +7.3 ps and ends at +17.2 / +8.9 ps extracted,
with no router violation. A last run of the committed flow from synthesis in a fresh build folder, on the
netlists of 58,836 and 21,057 cells, ended at +20.5 / +10.6 ps for the channel (channel-w32-final-9,
202.176 x 103.680 um) and +13.9 / +10.3 ps for the swizzler (swizzler-final-5, 67.9%), both with no router
violation. The extracted figures are the flow's own, both corners in one session. Sign-off
has not been run on these databases by the layout flow.

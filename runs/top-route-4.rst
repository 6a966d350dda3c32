Top level routed clean
======================

The top was laid out again once the channel drove ``axi_rready`` and ``axi_bready`` from flops of their
own and the partitions had been routed anew. It routes with no router violation and meets setup and hold
on the flow's extraction. Run top-route-6 is the first top that reaches the final stage.

Channel view and placement (top-route-5)
----------------------------------------

The placed top of top-route-3 missed by -70.8 ps on all four ``axiC_rready`` outputs. In the old channel
view ``axi_rready`` and ``axi_bready`` were one signal (``same_signal``), formed deep in the channel. With
a flop for each, the view's arc is an ordinary clock-to-output, and the placed top met timing with room to
spare:

::

    u_crossbar.g_queue[1].u_queue.credit_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  772.9  733.7   39.1 (MET)

Partition clock latency (top-place-4)
-------------------------------------

The partitions' registers are clocked behind their own trees, about 240 ps after the channel's clock pin
and 190 ps after the swizzler's, and the views' arcs count that time. We tried to time placement with the
partitions' registers level with the top's ideal clock by giving each partition clock pin the view's
insertion delay as a negative latency. Placement then failed on every AXI input into the channels:

::

    -442.7  390.6   clock network delay (ideal)
             365.6 ^ u_channel0/clk (esinor_channel)
    u_channel0/axi_wready (esinor_channel)  291.9  430.5 -138.6 (VIOLATED)

Without the added latency the same capture shows -200.7 ps of ideal network delay at the pin: the timer
already takes the view's clock-tree path off a partition pin before the tree is built, so the latency was
counted twice. The flow leaves the pins alone. After the tree the builder balances the top's registers
against the views' insertion delay by itself (CTS-0901: ``Latency 228.7 - 479.8 ps``, the low end at the
channel pins), so the top's tree needed no change either.

Router violations at the partition pins (top-route-5)
-----------------------------------------------------

Detailed routing left 36 markers, all within 0.1 um of the east edge of a channel or the swizzler, at the
same few pins of each channel (``axi_awaddr[1]``, ``axi_wdata[245]``, ``axi_rid[7]`` and others):

::

    Metal Spacing  net:axi0_awaddr[1] inst:u_channel0  (277.548, 423.864) - (277.632, 423.888) on M4
    Short          net:axi0_wdata[245] inst:u_channel0 (277.557, 408.832) - (277.632, 408.864) on M6

The abstract keeps the partition's real shapes within 1 um of its edge, but grows them by the default
bloat factor first, so the wires into neighbouring pins merged into one solid obstruction round the pins
(on M4, 201.587 to 202.176 by 77.088 to 83.640 um in the channel). The top's wire on a pin inside it broke
spacing wherever it was not exactly the pin's shape. The abstract is now written with a bloat factor of 0,
which keeps the wires into the pins 0.072 um apart as they are in the channel.

In top-route-3 the top's router had also dropped vias onto the pins inside the partition edge, where they
shorted the channel's M6 straps (``rsp1_data[108]`` and ``rsp3_data[108]`` to VSS), and M3 vias just
outside the swizzler shorted each other. During routing M3 and M5 are now blocked from 0.5 um outside to
1 um inside the east edge of each partition, so the pins there are reached along their own track.

Flat timing (top-route-7, top-route-8)
--------------------------------------

Both later runs are the committed flow from synthesis in a fresh build folder, on the RTL of their hour
(top-route-8 on the netlists of 58,836, 21,057 and 38,520 cells). Flat timing of the whole chip (make
flat-timing, every level's final netlist and extraction) meets setup at both corners and hold at the slow
one, but misses hold at the fast corner by a few picoseconds on top ports that are wired straight to a
partition:

::

    top-route-7:  u_channel0/u_resp.meta_r_data[56]$_DFFE_PP_/D  314.0  310.9   -3.1 (VIOLATED)
    top-route-8:  u_swizzler/u_intake0.skid_data_q[29]$_DFFE_PP_/D  302.4  300.1   -2.3 (VIOLATED)
    flat timing: FAIL at fast: setup 196.1 ps, hold -2.3 ps

The top's own timing of the same paths, through the views, reads +3.8 and +1.1 ps. Such a port's hold
budget counts from the mean clock arrival at the top's registers, and the partition registers behind it are
clocked a little later in the flat design than their view says. A larger hold margin inside the channel
closed it but cost 4,400 hold buffers (channel-w32-cts-8), so the miss is open and stays with the input
hold budgets of those ports.

Figures
-------

==================================  ===========  ===========  ===========  ===========  ===========
figure                              top-route-3  top-route-5  top-route-6  top-route-7  top-route-8
==================================  ===========  ===========  ===========  ===========  ===========
placed WNS (ps)                     -70.8        +39.1        +26.6        +36.9        +20.7
setup WNS after the tree (ps)       -106.9       +19.8        +30.5        +21.5        +14.5
hold WNS after the tree (ps)        -0.5         +4.2         -6.3         -0.5         -0.3
setup WNS at global route (ps)      -102.8       +2.1         -5.7         not read     not read
setup WNS, extracted (ps)           not run      not run      +25.0        +27.2        +19.7
hold WNS, extracted (ps)            not run      not run      +0.8         +3.8         +1.1
flat hold WNS, fast corner (ps)     not run      not run      not run      -3.1         -2.3
global route overflow               0            0            0            0            0
router violations                   34           36           0            0            0
==================================  ===========  ===========  ===========  ===========  ===========

Global-route figures are before the repair that follows the detailed route; the extracted figures are from
the final stage, with the flow's own extraction and both corners loaded in one session. The partitions of
top-route-6 are channel-w32-final-6 and swizzler-final-4, those of top-route-8 channel-w32-final-9 and
swizzler-final-5. Sign-off has not been run on these databases. The timer puts the top's own registers
88 ps apart (CTS-0928, top-route-6), which sign-off's clock check on the registers of port paths (5% or
30 ps of the mean) may not pass.

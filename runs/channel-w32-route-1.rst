Channel at 32 window entries, placement to final
================================================

The channel netlist at ``WINDOW_DEPTH`` 32 (57,514 cells, 16,587 flops) sizes to 199.152 by 103.680 um at
the 62% start utilization. It placed within the target on the first run (channel-w32-route-1: -34.0 ps,
TNS -1.75 ns), and the clock tree and global routing closed it. The runs after it changed what a later level or a
closer look showed to be wrong.

Payload macros and east pins (channel-w32-route-2)
--------------------------------------------------

With the payload macros flush with the east edge, the M4 tracks behind them were covered, and the AXI and
``rsp`` pins needed every M6 track there (the pin placer found no room until pins were allowed on adjacent
tracks). The top's global route then overflowed in the 4 um gap east of the channels: 1,176 nets had to
cross a 77 um stretch of the gap beside channel 0 that the router gave 344 tracks.

The payload macros now stand 4.32 um in from the east edge, still flush with the north and south edges,
so M4 is free along the whole east edge and the pins keep the default spacing of two tracks.

Hold margin (channel-w32-route-2)
---------------------------------

The same run also raised the hold margin to 40 ps at the tree and at global routing, meant to cover a
hold miss that the final report showed. It put chains of seven hold buffers on the ``axi_rdata``
inputs and broke setup on them (-107.3 ps at global routing). The margin went back to 10 ps.

Extraction not seen by the timer (channel-w32-final-1)
------------------------------------------------------

The final report read -30.5 ps of hold on input ports. The router's log showed that the timer had in fact
seen no wires at all: the extraction reaches the timer only once it is written as SPEF and read back.
Every stage now writes the extraction as SPEF and reads it back before it times or repairs, reads the SDC
again after that so that the port budgets count from the mean arrival on these wires, and repairs hold
once more on the routed design, placing and routing its buffers incrementally.

Figures
-------

==============================  ===================  ===================
figure                          channel-w32-route-1  channel-w32-final-2
==============================  ===================  ===================
placed WNS / TNS (ps)           -34.0 / -1747.5      +17.5 / 0
tree latency (ps)               248.8 to 264.9       244.2 to 257.3
setup WNS after the tree (ps)   +2.7                 +5.3
setup WNS at global route (ps)  +15.2                -4.3
setup WNS, extracted (ps)       not run              +12.4
hold WNS, extracted (ps)        not run              +10.5
global route overflow           0                    0
router violations               0                    0
cell area after the tree (um²)  13624                13644
==============================  ===================  ===================

The extracted figures come from the flow's own extraction with the platform's rules, both corners loaded
in one session. Sign-off timing, which reads each corner in a session of its own, has not been run on
this database.

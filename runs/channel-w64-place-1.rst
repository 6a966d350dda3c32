Channel placement at 64 window entries
======================================

The first complete channel netlist (``WINDOW_DEPTH`` 64, 95,631 cells, 25,490 flops, 2,967 inferred clock
gates) was placed at the planned 62% start utilization. Its outline came to 241.9 by 125.3 um, against the
plan's 190 by 94 um, because the standard cells of the scan netlist take 16,798 um² instead of about
7,800 um².

Placed timing missed by 392 ps. The worst paths run from the window's column state into the AW and AR
queue slots through 35 cells::

    u_window.column_clear_q[44]/QN  60.7
    ...                             (hazard mask, pick, queue slot select)
    u_issue.u_aw_queue.slot_q[0][52]/D  1168.7
                                     -391.7  slack (VIOLATED)

The clock tree recovered part of it through its latency on the port budgets, not on these paths.

====================  ===================  =================
figure                channel-w64-place-1  channel-w64-cts-1
====================  ===================  =================
WNS (ps)              -392.1               -238.4
TNS (ps)              -294053              -188610
hold WNS (ps)                              +0.8
cell area (um²)       19520
====================  ===================  =================

The miss is in the logic depth of the pick and queue select, which no placement setting recovers. The
window depth was then set to 32 from the cell counts of this synthesis, and these paths are listed for the
RTL. This netlist was also routed once: global routing had no overflow, and the router ended with 814
markers, all on M4 at the pins of the two mirrored payload macros. That run decided the upright payload
macros of channel-w32-route-1.

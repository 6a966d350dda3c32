Swizzler placement and the ring budgets
=======================================

The first placement of the swizzler (netlist of the first complete swizzler RTL, functional constraints with
the ring ports at 500 ps of input and output delay) ended at -110.2 ps, TNS -6.26 ns, with 383 failing
endpoints after placement repair. Timing is on placement parasitics with ideal clocks at the slow corner.

The worst paths all started at ``cfg_in_data``::

    500.0  500.0 ^ input external delay
            509.0 ^ cfg_in_data[35] (in)
            ...    (address decode and register read of the ring node)
            900.8 v u_regs.u_node.outgoing_q[11]/D
           -110.2   slack (VIOLATED)

``cfg_in`` is driven straight from the register stage of the neighbouring ring node, so its real arrival is a
clock-to-output delay and a short wire. The 500 ps budget left under 300 ps for the node's decode and read
mux. The ring budgets were derived again from that context (320 ps in, 650 ps out, in the budget record),
and the same netlist then placed with positive slack.

===============  ================  ================
figure           swizzler-place-1  swizzler-place-2
===============  ================  ================
WNS (ps)         -110.2            +8.0
TNS (ps)         -6262.0           0.0
cell area (um²)  4395              4385
===============  ================  ================

The second path group of the first run, a 40-bit plane base add built by synthesis as a ripple of full
adders (``g_lane[0].u_lane.u_tile_index.tile_index_q`` to ``u_depth.request_q``, -90 ps), also met after the
port change, since the placer no longer spent its timing weight on the ring paths. It stays the next path to
watch: the run after the tree shows it again among the worst.

Swizzler through detailed routing
=================================

The swizzler went from placement through the clock tree, global routing with repair and detailed routing.
The first run (swizzler-route-1) routed with no violations but stopped at filler placement, which found
no filler for the SLVT implant. Repair mixes LVT, RVT and SLVT cells, and a gap between two SLVT cells needs an SLVT filler for its implant.
The fill step now offers the filler and decap cells of all three Vts. The second run (swizzler-route-2)
completed.

====================================  =================
figure                                swizzler-route-2
====================================  =================
clock tree latency (ps)               209.5 to 222.0
setup WNS after the tree (ps)         +0.4
hold WNS after the tree (ps)          +10.0
setup WNS at global route (ps)        -14.4
setup TNS at global route (ps)        -65.6
hold WNS at global route (ps)         +9.7
global route overflow                 0 (4 gcell edges over the adjusted capacity, all with free tracks)
router violations                     0 (3812 in the first pass, 0 after the sixth)
cell area after the tree (um²)        4694
====================================  =================

Timing at global route uses estimated parasitics. The 14 ps miss there is below the 5% target for placed
timing. After the changes recorded with run channel-w32-route-1 (hold repair on the routed design, SPEF
read back before timing, ring pins six tracks apart), the routed swizzler reads +2.2 ps of setup and +7.5 ps of hold
on the flow's own extraction with both corners loaded (swizzler-final-2). Sign-off timing and the DRC deck
have not been run on it.

Top level through detailed routing
==================================

The top was laid out with the routed channel and swizzler as hardened blocks, their abstracts and timing
views written from the routed partition databases. The outline is 281.664 by 453.600 um (1.61:1), with
the channels 3.98 um from the east edge and 8.064, 7.872 and 8.064 um apart.

Edge gaps (top-route-1)
-----------------------

The first top failed global routing. In the gaps east of the channels, the router had 344 tracks for a
77 um stretch beside channel 0 that 1,176 nets had to cross. Three causes added up:

* the die pins were placed for wire length, not opposite the channel pins, so the wires ran along the gap
  instead of across it;
* the top's M5 and M6 straps crossed the gaps and covered pin positions;
* repair buffered the straight port wires, and since the gaps hold no rows, the buffers and their wires
  went into the strip.

Each port wired straight to a partition pin now takes that pin's height and layer on the facing die edge
and is kept from repair, and the top's M5 and M6 straps stay out of a ring of 4 um round every partition,
where the top has no rows anyway. The payload macros of the channel also moved off its east edge
(run channel-w32-route-1), which spread the channel's east pins over M4 and M6.

Partition pins (top-route-2, top-route-3)
-----------------------------------------

Global routing then passed, and detailed routing stopped at 1,185 and then 913 markers, nearly all M5 and
M6 shorts at the partitions' ring pins on their north and south edges. The router dropped vias to M6 onto
these M5 pins, over the solid M6 of the abstract. The abstracts now keep the real shapes within 1 um of
the edge and close the inside. The next run (top-route-3) ended with 34 markers (27 M4 spacing at the
channels' east pins, 5 M6 shorts, one M6 spacing, one M3 short), and extraction refused the shorts, so the
route stage stopped there. This is open.

==============================  ===========  ===========  ===========
figure                          top-route-1  top-route-2  top-route-3
==============================  ===========  ===========  ===========
placed WNS (ps)                 -0.5         -70.8        -70.8
setup WNS after the tree (ps)   -33.7        -95.0        -106.9
hold WNS after the tree (ps)    -37.4        -6.2         -0.5
setup WNS at global route (ps)  failed       -90.1        -102.8
global route                    overflow     passed       passed
router markers                  not run      913          34
==============================  ===========  ===========  ===========

Timing is open as well. Two causes stand out in the paths after the tree:

* the channels' clock pins are reached at about 250 ps and the top's own registers at about 450 ps, so
  every path from a partition to a top register or port loses about 200 ps;
* the channel's view gives 707 ps from ``clk`` to ``axi_rready``, because ``rready`` is formed from the
  reset deep in the channel and not from a register beside the AXI pins (-105 ps at ``axi1_rready``).

The placed figure of top-route-1 came from partition views written before their routing; the later runs
use views of the routed partitions. None of these databases has been through sign-off or flat timing.

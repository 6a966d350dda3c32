Top static drop with the wider mesh
===================================

The top's first whole run read 2.89% of static drop on VSS (VDD within 2.0%) with each bump fed
along its 16 um pad, against the top's 2.0% share. The drop collected in the M8 and M9 mesh:
1.6 um straps at a 16 um pitch gave each pad a single strap of its rail, and the 40 VSS bumps
stood on a checkerboard offset from the 54 VDD bumps, so some VSS columns lay far from channel 3.

The mesh now has 2.0 um straps (the widest M8 allows) at an 8 um pitch, so each pad lands on two
straps of its rail, and both rails share the bump columns with VSS rows halfway between VDD rows
(54 VDD, 48 VSS). A routed top with this grid (0 router violations, +20.6/+10.3 ps at final) was
put through the ir, grid and power checks alone, with the partitions' own power counted:

.. code-block:: text

   drop/VDD pass 1.5914 % (at most 2), 11.1 mV at u_crossbar.g_queue[1].u_queue.storage[1][307]
   drop/VSS pass 1.2654 % (at most 2), 8.86 mV at u_channel3 (168.409, 61.042)
   total pass 250.6 mW on the run test=workload, mode func, corner TT

=====  =======================  ======================
Rail   Before (top-signoff-1)   After (ir check alone)
=====  =======================  ======================
VDD    within 2.0%              1.59%
VSS    2.89%                    1.27%
=====  =======================  ======================

That top was routed before the swizzler's constant plane bits left its ports and before the
abstracts took the pin metal into the pins; the drop has not yet been read in a whole run of the
current top.

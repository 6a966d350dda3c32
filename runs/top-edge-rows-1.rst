Top edge rows and port buffers (layout stages)
==============================================

The top's electrical check asks for a buffer at each of the 3,932 ports that meet only a partition
pin. We gave the top rows in the 4 um gaps between the die edges and the partitions (2,433 rows,
0.5 um clear of the partitions, a tap at each end) and served them with one pair of M5 straps in
each gap and M6 stubs between the pins that join the M7 straps there. An exclusive region over
the edge rows kept other logic out in global placement; without it the placer put crossbar logic
beside the swizzler and placement slack fell to -296.1 ps.

With the region, placement met at +27.1 ps (+37.4 ps before). Detailed routing did not close:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 374.
   244 Short M3, 94 Short M5, 12 Metal Spacing M5, 8 Lef58EolKeepOut M6, 9 Cut Spacing
   worst slack max -28.5 (route stage)

Every violation lies within 0.5 um of the channels' east edge. With a buffer in the gap, the
router reaches each partition pin from below or above by a via just inside the block edge, and
that via's metal shorts the abstract's obstruction. The change was taken out again, so the top
routes its port wires straight, as before.

======================  =================  ==================
Top                     Straight wires     Edge-row buffers
======================  =================  ==================
Port buffers at top     112                4,044
Placement slack         +37.4 ps           +27.1 ps
Router violations       0                  374
======================  =================  ==================

Not done: a pin access that keeps the router on the pin's own layer at the block edge (pins
longer than the 0.084 um depth, or the abstracts' obstructions cut back beside each pin), which
is the next attempt.

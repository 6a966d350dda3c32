Layout at RTL freeze
====================

This is the layout of every level after the last RTL changes, built with ``make
final-LEVEL views-LEVEL`` from the commit that keeps the ring's outgoing registers under
their pins. It differs from the clean-checkout layout (run record *Full-size layout from a
clean checkout*) in four ways:

- The channel's AR, AW and W queues are rings whose slots the port's ready never loads, so
  ``axi_wready`` drives a few pointer flops instead of the load selects of 867 W flops.
- Placement puts a buffer on every digital port.
- Two M5 straps cross each payload macro of the channel instead of one.
- The channel keeps its ring node's outgoing registers in a box under the ``cfg_out`` pins.

The first build of the channel with the new queue missed setup by 31.9 ps at ``cfg_out``:
the outline had moved to 208.224 x 99.36 um, and the placer spread the 49 outgoing
registers up to 170 um from their pins, against an output budget that leaves about 180 ps
inside the channel. The box fixed that. The top first routed with four shorts between ring
pins on its north edge and an M6 strap that the new die height had brought within 0.3 um
of the edge, so the top's straps now stay 2 um clear of the die edges.

.. code-block:: text

   slack: esinor_channel (final.log): setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 10.1 ps
   slack: esinor_swizzler (final.log): setup WNS 4.9 ps, TNS 0.0 ps, hold WNS 9.8 ps
   slack: esinor_top (final.log): setup WNS 29.3 ps, TNS 0.0 ps, hold WNS 10.6 ps
   [INFO DRT-0199]   Number of violations = 0.   (each level)

=====================================  ===================  ======================
Figure                                 Clean checkout       RTL freeze
=====================================  ===================  ======================
Channel setup / hold (flow)            +1.4 / +5.6 ps       +13.5 / +10.1 ps
Swizzler setup / hold (flow)           +15.3 / +6.9 ps      +4.9 / +9.8 ps
Top setup / hold (flow)                -9.0 / +9.3 ps       +29.3 / +10.6 ps
Channel outline                        202.176 x 103.68 um  208.224 x 99.36 um
Die                                    281.664 x 453.6 um   276.48 x 444.96 um
Synthesized cells (channel x 4)        294,928              286,657
Cells as routed, no fill/taps/decap    339,356              340,938
=====================================  ===================  ======================

The routed count rose although synthesis fell, because port buffers came in: 1,212 in
each channel (583 inputs, 629 outputs). The clean-checkout figures above are those of
that CI run; the freeze figures are from this build and have not yet been repeated from a
clean checkout.

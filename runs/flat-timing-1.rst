First flat timing of the whole hierarchy
========================================

This run timed the first complete layout flat: the top, the swizzler and all four channel
instances at their final stage, each partition linked with its own extracted parasitics
(``read_spef -path`` for every instance), under the top's functional constraints, one
session a corner (``make flat-timing``). The layout came from the tree just before the hold
rebudget below.

.. code-block:: text

   corner slow  setup_wns 13.9   hold_wns 12.5
   corner fast  setup_wns 203.5  hold_wns -6.8
   esinor_swizzler dt_req* hold -6.8      (fast)
   esinor_channel axi_* hold 1.3          (fast)

Setup met at both corners through every port group. Hold missed at the fast corner on the
intake ports into the swizzler's skid registers: the swizzler's clock arrives later than
the top's mean arrival, which the port budgets count from, and the partition's own timing
had assumed no such offset. A 20 ps hold margin inside the channel closed the similar
``axi_*`` case in an earlier layout but took the channel from 1,662 to 6,084 hold buffers,
so it was not kept.

The fix was to the budgets: the hold side of the channel's ``axi_*`` and ``rsp_*`` ports
and of the swizzler's ``dt_req*`` ports now allows 20 ps for the partition's later clock,
with the setup side unchanged (the budget record has each port group before and after).
The partitions have not yet been laid out and timed flat again with it.

==================  ============  ==============
Figure              This run      After the fix
==================  ============  ==============
slow setup / hold   13.9 / 12.5   not yet run
fast setup / hold   203.5 / -6.8  not yet run
==================  ============  ==============

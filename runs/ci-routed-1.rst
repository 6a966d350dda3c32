Full-size layout from a clean checkout
======================================

This is the flow as CI runs it (``make ci``), from an empty build folder on a fresh clone of
the commit that added the top's setup row to the pending list: synthesis, placement and
routing of all three levels at full size, each level's early sign-off, the floorplan, scan,
reset and Vt checks, and equivalence of each level's last netlist with its RTL. It took about
32 minutes with four threads per tool.

.. code-block:: text

   slack: esinor_channel (route.log): setup WNS 1.4 ps, TNS -5.9 ps, hold WNS 5.6 ps
   slack: esinor_swizzler (route.log): setup WNS 15.3 ps, TNS 0.0 ps, hold WNS 6.9 ps
   slack: esinor_top (route.log): setup WNS -9.0 ps, TNS -1277.9 ps, hold WNS 9.3 ps
   [INFO LPN-0116] The worst path runs from axi0_wready to u_channel0/axi_wready, with slack -47.676.

Every step passed but the top's slack. Its worst path at global route enters at
``axi0_wready`` and ends inside the channel, where the ``axi_wready`` pin drives the W
queue's load enables directly instead of landing in a flop first. Against the run before
the hold rebudget (top +19.7 ps), the new -20 ps hold budgets made hold repair insert
buffers on 783 endpoints that then took setup slack. The channel's TNS is negative with a
positive WNS because the two come from different corners of the flow's report.

The miss stands in the pending list with its figure. Its fix belongs in the RTL, where each
of the channel's ready inputs should land in a flop before it reaches the W queue, as the
plan asks of every AXI ready input. That change has not been made yet.

========================  ===============  ==================
Level                     Setup / hold     Router violations
========================  ===============  ==================
channel                   +1.4 / +5.6 ps   0
swizzler                  +15.3 / +6.9 ps  0
top                       -9.0 / +9.3 ps   0
========================  ===============  ==================

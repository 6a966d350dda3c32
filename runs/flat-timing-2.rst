Flat timing at RTL freeze
=========================

This run timed the layout of run record *Layout at RTL freeze* flat, with ``make
flat-timing``: the top, the swizzler and all four channel instances at their final stage,
each instance linked with its own extracted parasitics (``read_spef -path``), under the
top's constraints, in both modes, one session a corner. It is the first flat run since the
hold budgets of the swizzler's intake and the channels' AXI ports moved to -20 ps.

.. code-block:: text

   func   slow  setup  u_swizzler  4.9    u_swizzler/g_lane[0].u_lane.u_address.stencil_line_q[33]/D
   func   slow  hold   u_channel0  24.7   u_channel0/u_picker.first_older_q[0][12]/SI
   func   fast  setup  u_channel0  195.8  u_channel0/u_wqueue.u_w_queue.read_q[1]/D
   func   fast  hold   u_swizzler  9.8    u_swizzler/u_regs.u_node.outgoing_q[47]/SI
   shift  slow  setup  top         515.5  ring_out_data[32]
   shift  fast  hold   u_swizzler  9.8    u_swizzler/u_regs.u_node.outgoing_q[47]/SI
   Flat timing: PASS

Setup and hold are met at every instance in both modes and at both corners. The four
channel instances read the same worst slack to within a few ps. The fast-corner hold miss
of the first flat run (-6.8 ps on the swizzler's intake) is gone: the intake's worst hold
is now above the swizzler's own +9.8 ps.

==========================  ==================  ==================
Worst slack                 First flat run      This run
==========================  ==================  ==================
slow, setup / hold          +13.9 / +12.5 ps    +4.9 / +24.7 ps
fast, setup / hold          +203.5 / -6.8 ps    +195.8 / +9.8 ps
==========================  ==================  ==================

Not judged here: the Liberty views of the partitions against this flat result (the top's
sign-off run times the partitions by their views).

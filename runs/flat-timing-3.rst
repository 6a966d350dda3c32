Flat timing on the current layout
=================================

This run timed the current layout flat with ``make flat-timing`` (commit 82ebbf2, whose layout
inputs are those of 610ec4a): the top, the swizzler and all four channel instances at their final
stage, each instance linked with its own extracted parasitics, under the top's constraints, in
both modes, one session a corner. Since *Flat timing at RTL freeze* the swizzler has lost its
constant plane ports and was laid out again, the abstracts carry each pin's own metal in the pin,
and the top has a wider M8 and M9 mesh. The channel's layout is unchanged.

.. code-block:: text

   func   slow  setup  top         7.3    u_crossbar.g_queue[0].u_queue.storage[0][940]/D
   func   slow  setup  u_channel0  23.1   u_channel0/u_issue.u_aw_queue.count_q[0]/D
   func   slow  setup  u_swizzler  23.5   u_swizzler/g_lane[1].u_lane.u_address.stencil_line_q[33]/D
   func   fast  hold   u_channel0  10.1   u_channel0/u_inflight.u_write_count.count_q[46][1]/SI
   func   fast  hold   u_swizzler  10.5   u_swizzler/u_intake0.intake_data_q[94]/SI
   func   fast  hold   top         11.8   u_ring_cdc.u_inbound.storage[0][30]/D
   Flat timing: PASS

Setup and hold are met at every instance in both modes and at both corners, with no violating
endpoint. The four channel instances read the same hold slack and setup within a few ps. The
worst setup path is now in the top's crossbar queues, where the swizzler's new layout moved the
plane outputs. The swizzler's own worst path gained 18.6 ps.

==========================  ========================  ==================
Worst slack                 *Flat timing at RTL       This run
                            freeze*
==========================  ========================  ==================
slow, setup / hold          +4.9 / +24.7 ps           +7.3 / +24.7 ps
fast, setup / hold          +195.8 / +9.8 ps          +194.3 / +10.1 ps
==========================  ========================  ==================

Not judged here: the partitions' Liberty views against this result, port by port.

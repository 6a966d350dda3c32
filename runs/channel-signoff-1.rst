First sign-off run of the routed channel
========================================

The routed channel was run through the sign-off command with the groups timing, logic and
layout (``--only timing,logic,layout``), about 20 minutes. The bench groups, DRC and LVS were
left out.

Placement, size, grid, macros, equivalence, crossings, parasitics, corners, routing, power
and slack passed, the last with all 36 items (setup and hold at both corners in both modes).
Four checks failed:

.. code-block:: text

   fail port_buffers: 8 ports meet logic with no buffer or pad between: axi_arready, axi_awready, axi_bid[0], ...
   fail drop/VDD: 1.172 % (at most 1), 8.2 mV at u_payload.u_low (193.676, 16.944)
   fail structure: unread inputs req_data[23], req_data[24], req_data[203], req_data[204]
   fail rtl: 2,656 of 16,570 registers differ, 87 unpaired on each side

The unread inputs are address bits 1 and 0 of a plane access, always zero, and the metadata
line bits that equal the channel's own index. They are now allowed with that reason. The
register mismatch came from two arrays in the window declared from bits 39:2 and 39:17:
synthesis keeps the declared numbering and the sign-off RTL reader counts from 0, so the
registers paired wrongly. Both arrays are now declared from bit 0. The missing port buffers
and the static drop at the payload macros (the channel's share is 1.0%) are not fixed yet.

=============  ==========  ==================
Check          This run    After the fixes
=============  ==========  ==================
structure      fail (4)    not rerun
rtl            fail        not rerun
electrical     fail (8)    not rerun
ir             1.172%      not rerun
slack          36 of 36    not rerun
=============  ==========  ==================

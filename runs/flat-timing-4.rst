Flat timing of the release layout
=================================

This run timed the layout of commit 0d703f4 flat with ``make flat-timing``, under the top's
constraints, in both modes, one session a corner, each channel instance with its own
parasitics. Against *Flat timing on the current layout* the channel carries the dirty-victim
fix, both partitions have the second hold rebudget (-8 ps on the channel's AXI and ``rsp``
ports, -15 ps on the swizzler's intake), the route stage repairs setup on the extracted
parasitics, and the top has a buffer at every port and one ahead of each channel's clock pin.

.. code-block:: text

   func   slow  setup  u_swizzler  14.2   u_swizzler/g_lane[0].u_lane.u_address.stencil_line_q[33]/D
   func   slow  setup  u_channel0  15.7   u_channel0/u_meta.u_regs.errors_q[11]/D
   func   slow  setup  top         41.8   axi1_wdata[32]
   func   fast  hold   u_channel3  9.4    u_channel3/u_resp.rdata_q[49]/D
   func   fast  hold   u_swizzler  10.1   u_swizzler/u_intake0.intake_data_q[33]/SI
   func   fast  hold   top         11.1   u_ring_cdc.u_inbound.storage[2][1]/D
   Flat timing: PASS

Setup and hold are met at every instance in both modes and at both corners. The worst hold is
now an AXI read-data input of a channel (+9.4 ps), which passes its new port buffer and is
captured behind the delayed channel clock pin. The swizzler's intake keeps +10.1 ps at its
worst scan input and more on its data inputs. The top's own worst setup path rose from +7.3 to +41.8
ps. Which of the changes gave most of that was not measured.

==========================  =============================  ==================
Worst slack                 *Flat timing on the current    This run
                            layout*
==========================  =============================  ==================
slow, setup / hold          +7.3 / +24.7 ps                +14.2 / +25.7 ps
fast, setup / hold          +194.3 / +10.1 ps              +183.9 / +9.4 ps
==========================  =============================  ==================

Not judged here: the partitions' Liberty views against this result, port by port.

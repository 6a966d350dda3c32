Release sign-off runs
=====================

These are the whole sign-off runs of the release layout, made from a clean checkout of commit
a1eb8e2 with ``make signoff SIGNOFF_FLAGS="--record -j 12"``, one level at a time, channel first.
Each run compared the locked limits. Before them the channel carried the dirty-victim fix, both
partitions the second hold rebudget, the top a buffer at every port, and the route stage a
setup repair and a slew repair on the extracted route.

Channel and swizzler
--------------------

.. code-block:: text

   SIGNOFF PASS esinor_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS esinor_swizzler: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Both partitions are signed off. The record check wrote their figures to ``runs/signoff.csv``
(not compared, as a --record run does).

==========================  =====================  =====================
Figure                      Channel                Swizzler
==========================  =====================  =====================
Setup / hold slack          +21.1 / +9.8 ps        +19.6 / +7.0 ps
Lines / branches covered    100% / 99.1%           100% / 100%
Mutants, all / control      29 of 30 / 20 of 20    30 of 30 / 20 of 20
Static drop, VDD / VSS      0.79% / 0.79%          0.51% / 0.40%
Power, workload, TT         53.9 mW                15.1 mW
==========================  =====================  =====================

The channel's one surviving mutant resolves the reserved tile state 3 as expanded in the
window's copy of the state, which no port can see (verification plan, *Status*).

Two earlier attempts stopped. A whole run of the channel on commit 0d703f4 found two hold
buffers over the slew limit on the payload SRAM's write data (369.5 and 330.6 ps against 320),
which the route stage's slew repair now removes, and a CI run on 699e227 found that the sign-off
configuration still gave the old -20 ps hold budgets to the early sdc check. Both were fixed
before these runs. The channel's run took about 58 minutes, most of it in the exception audit of
each mode.

Top
---

The top's run followed on commit a7f7f1c, which changed only the Makefile: the clean checkout's
``make signoff`` had stopped the top's first attempt on its macros check, because the top's run
did not build the partitions' typical views, which its power check reads. The layout is that of
a1eb8e2.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed, 2352 s
   FAIL  drc          3 of 5 items passed, 2878 s
           fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (64.60, 334.86) ...
           fail rule/V5.S.1-2-3: 56 of 'Min. spacing between V5 : 33nm' at (64.36, 215.44) ...
   PASS  levels       2 of 2 items passed
   SIGNOFF FAIL esinor_top (not signed off): 28 passed; failed: drc

Every miss of the top's first whole run is gone: each port has its buffer, the crossings from
constant partition outputs and the end-of-line markers at the partition pins are no more, the
static drop is within the top's share, and the levels check reads the partitions' passing runs.
The run failed DRC alone. The 59 markers are cut spacing between vias of the top and of a
partition: 27 lie just inside the swizzler's west edge (x = 4.06 um, its ``dt_req*`` pins, now
reached from the port buffers), 29 just inside the channels' west edges (x = 64.34 um) and 3
along the channel stack's south edge. The router reached those pins by a via inside the edge,
and the partition's own vias there are not in its abstract. The route stage kept the crossing
layers off a strip along the east edges only. Each top run judges 252 of the die's 1,260 DRC
windows, and the first whole run of the top did not see these.

=========================  ===================  ======================================
Figure                     Top                  Note
=========================  ===================  ======================================
Setup / hold slack         +29.2 / +9.9 ps      by the partitions' views, SS / FF
Static drop, VDD / VSS     1.40% / 1.30%        at most 2.0%
Power, workload, TT        255.4 mW             each partition counted with its own run
Mutants, all / control     27 of 30 / 20 of 20  three survivors, no test yet
=========================  ===================  ======================================

Top with strips at every partition edge
----------------------------------------

The route stage now keeps M3 and M5 off a strip along the west edges as well as the east ones,
and M4 and M6 off the north and south edges, whose pins are on M5. The partitions' route DEFs
came out byte for byte the same, and the top routed with no router violation at +22.1 ps setup
and +4.2 ps hold. Its whole run, in the same checkout on commit 96a6717:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 2735 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS esinor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==================  ==================
Figure                     First top run       With the strips
=========================  ==================  ==================
DRC markers (V4, V5)       3, 56               0, 0
Setup / hold slack         +29.2 / +9.9 ps     +22.7 / +4.1 ps
Static drop, VDD / VSS     1.40% / 1.30%       1.45% / 1.30%
Power, workload, TT        255.4 mW            255.5 mW
=========================  ==================  ==================

The hold slack at the top fell by 5.8 ps and stays positive. Which path moved was not traced.

Project checks
--------------

``make checks`` in the same checkout, on the final layout of every level, passes: reset from X,
scan shift at every level, the Vt mix, flat timing and the clock trees. Flat timing meets at
every instance in both modes at both corners, with +14.2 ps of setup (inside ``u_swizzler``)
and +2.8 ps of hold (``u_channel3/u_resp.rdata_q[49]``, an AXI read-data input behind its port
buffer and the delayed channel clock pin). The flat hold margin is 6.6 ps less than on the
layout before the strips.

Not run or not judged
---------------------

- The ``--release`` runs of the channel and the top. The swizzler's, on commit a7f7f1c with
  its own output folder, ends in ``SIGNOFF PASS esinor_swizzler: 28 passed``, its record
  check comparing the figures of the run above.
- The DRC of each level judges a sample of windows (42 of 210 in the channel, 36 of 69 in the
  swizzler, 252 of 1,260 in the top), as the sign-off command does by default.

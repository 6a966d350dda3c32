Top port buffers, second attempt
================================

The sign-off electrical check of the top asks for a buffer at the top level between every digital
port and the logic behind it. 3,932 ports (454 intake ports on the west edge, 3,478 AXI and ``rsp``
ports on the east edge) faced a partition pin and were wired straight across the 4 um edge gap, so
the check failed on all of them. The first attempt (run record *Top edge rows and port buffers*) put
rows and buffers into the gaps and routed with 374 violations. This run record finds the cause, and
the top now routes clean with a buffer at every port. All runs use the routed partitions of the
current main build as they are, and the flow's own extraction at the final stage.

Cause
-----

We rebuilt the first attempt on the current main (run 2a in the table below). Placement met at
+26.8 ps, and the first detailed route ended with 357 violations: 336 shorts on M3 against an
obstruction, 8 end-of-line keep-outs on M3 and 13 others, all between x = 272.48 and 273.2 um. The
channels' east edge is at x = 272.544 um. The wire of a typical net shows how they came about:

.. code-block:: text

   - net6394 ( input6394 Y ) ( u_channel3 axi_rid[15] )
     + ROUTED M3 ( 273213 88065 ) ( * 88173 )
       NEW M3 ( 272493 88044 ) ( * 88065 )
       NEW M2 ( 273213 88173 ) ( 276129 * )
       NEW M2 ( 272493 88065 ) ( 273213 * )
       NEW M3 ( 272493 88044 ) VIA34

The legalizer had put the buffers at the die-edge end of the gap (x = 275.9 to 276.1 um). The
global router gave the 3.6 um run from a buffer's M1 pin to the partition's M4 pin to M2, the lowest
free layer, and the only way from M2 onto the pin is a via stack at the pin itself. That stack lies
in the strip where the route script keeps M3 and M5 off (0.5 um outside to 1 um inside the east edge)
and inside the channel's abstract, so each such net shorted both.

Two changes followed from that, and each moved the violations rather than removing them:

- With M2 added to the strip (run 2b), the router crossed the gap on M6 and came down through M5 at
  the pin: 463 violations, 337 of them M5 shorts against the strip.
- With every buffer placed by script in the row that holds its port's track, input towards the port
  and output towards the partition (run 2c), 456 violations remained, again M5 in the strip. These
  nets now jogged just before the strip, because their own track was blocked there. The one M5
  strap pair of each gap (x = 273.13 and 273.32 um in the first attempt's grid) stood 0.1 um outside
  the strip, and its via stacks down to the M2 rails of every row put an M4 pad on the track at or
  next to each rail. A pin on such a track (``axi_bvalid`` of channel 0 at y = 394.188 um, rail at
  394.200 um) had to leave its track, and the only room for the jog was inside the strip.

Two other ideas failed quickly. Obstructing M4 and M6 in the strip except for a window on each pin's
track (run 2d) made the nets share the windows, with over 50,000 violations. Holding each port net
to its pin's layer with the router's own net settings (run 2e) left about 1,060 violations and would
have tied the flow to that router.

Track count per port
--------------------

A channel has 872 pins on its east edge in 99.36 um: 553 on M4, mostly on every other track
(0.096 um apart), and 319 on M6, on every other track (0.128 um apart). A row of 0.27 um holds 5.6
M4 and 4.2 M6 tracks and up to six pins (2.4 on average). Each port owns its track on its layer
across the whole gap: the partition side of its buffer uses it from the pin to the buffer, and the
port side from the buffer to the die edge. The M4 tracks between M4 pins carry the M4 landing of the
stacks of the M6 ports. Between the strip (x = 273.044 um) and the die edge there are 95 M3 and 71 M5
tracks, ample for the two stacks of each buffer (V1 to V3 for an M4 port, V1 to V5 for an M6 port).
What runs short is the track of a pin where a supply via stack stands on it, and the place where
that happens: it must not be next to the strip.

Fix
---

- The M5 straps keep their pitch and offset in the strip (5.4 um, as on main), and their keep-out at
  the west and east die edges shrinks from 2 um to 0.25 um (run 2f, the first to route clean). Each
  gap then gets its strap pair at the die-edge end (x = 275.64 and 275.83 um east, 0.43 and
  1.68 um west), with M6 stubs to the M7 straps. A track blocked there is passed by the port side of
  the net, where a jog is legal.
- The port buffers are inserted in the floorplan step, each in the edge row nearest its port's track
  (at most 0.53 um off), oriented with the input towards the port, in slots that keep off the strap
  pair. The buffers and their two nets are fixed and kept from repair, as the straight wires were.
  An exclusive region keeps other cells out of the edge rows. Placement then leaves these ports
  alone, and its own port buffering covers the 112 ports that meet the top's cells.
- The route script is unchanged: M3 and M5 stay off the strip, and M2 needs no obstruction once the
  buffers stand in line with their pins (run 2h routed clean without it).

When repair was allowed on the buffered nets (run 2f), hold repair on global-route parasitics put
4,421 hold buffers into the gaps, up to four in series behind an AXI W output buffer, and setup fell
to -22.2 ps on those outputs. Keeping the nets from repair also keeps the hold figures as they were.

Timing of the ports
-------------------

Each buffer is a BUFx3 in SLVT, the fastest of the buffers tried on the AXI inputs. Its cost, read
on the worst setup path of each group at the slow corner, is the buffer's delay less what the port
pin or the partition's output arc gains from the lighter load:

=====================  ============  ======================================  =========
Port group             Buffer delay  Gain elsewhere                          Net cost
=====================  ============  ======================================  =========
AXI inputs             18.4 ps       port pin 3.1 ps instead of 6.4 ps       15.2 ps
AXI outputs            22.3 ps       channel output arc 9.5 ps shorter       13.1 ps
``rsp`` outputs        25.5 ps       channel output arc 13.4 ps shorter      12.2 ps
Intake inputs          18.9 ps       port pin 2.4 ps instead of 7.0 ps       14.3 ps
Intake ``ready``       21.9 ps       swizzler output arc 13.2 ps shorter     8.9 ps
=====================  ============  ======================================  =========

The AXI inputs into the channels (``axi_wready``, ``axi_awready``, ``axi_bvalid``) had +10.9 ps on
main and went to -6.5 ps with the buffer (run 2g, the nets fixed). Run 2h, with the buffers inserted
in the floorplan step, met at +1.0 ps on them and +0.8 ps overall, which leaves no margin. Their
input budget counts from the mean clock arrival at the top's registers, and the tree clocks the
channels' registers earlier than the top's. A step after the tree now puts one BUFx4f (LVT) ahead of
each channel's clock pin, which gave these inputs +15.8 ps on the extracted run 2h. It has to come
after the tree, because the tree builder balances away a buffer that it finds on the clock net (run
2i, -2.9 ps). The channels' outputs and credits pay for it, and they had the time to spare.

Runs
----

Each run is the top's layout from the floorplan (or from the placement of the run before) through the
final stage, on the partitions of the main build. Runs 2a to 2e stopped at detailed routing.

===  ============================================================  ===========  ================
Run  Change                                                        Violations   Setup / hold
===  ============================================================  ===========  ================
2a   first attempt (commit 7750307) on main                        357          not reached
2b   2a with M2 also kept off the strip                            463          -8.0 / +10.0 ps
2c   2b with each buffer placed in line with its track by script   456          -19.3 / +10.9 ps
2d   2a with M4 and M6 windows on each pin's track in the strip    over 50,000  stopped
2e   2a with each port net held to its pin's layer                 about 1,060  not reached
2f   2c with the strap pairs at the die-edge end of each gap       0            -22.2 / +10.8 ps
2g   2f with the buffers and their nets kept from repair           0            -6.5 / +11.0 ps
2h   buffers inserted in the floorplan step, route script of main  0            +0.8 / +10.8 ps
2i   2h with a buffer ahead of each channel clock pin before CTS   0            -2.9 / +6.6 ps
2    2h with that buffer after the tree (the committed flow)       0            +11.8 / +10.9 ps
===  ============================================================  ===========  ================

Figures
-------

Main is the top of the current main build, rebuilt in this build folder from the same partitions.
The global-route figures are those after the repair that follows the first global route. The gcell
edges over the adjusted capacity lie in the strip and all have free tracks.

======================================  ============  ====================
Figure                                  main          port buffers
======================================  ============  ====================
Top ports with a buffer at the top      112           4,044
Top cells without fill, taps, decap     43,067        46,706
Placed setup WNS                        +16.5 ps      +23.6 ps
Setup WNS after the tree                +9.1 ps       +4.1 ps
Setup WNS after the clock-pin step      none          +14.7 ps
Gcell edges over adjusted capacity      0             5, by one track each
Setup WNS at global route               -21.4 ps      -31.9 ps
Router violations                       0             0
Setup WNS, final, extracted             +6.4 ps       +11.8 ps
Hold WNS, final, extracted              +11.8 ps      +10.9 ps
AXI inputs, setup                       +10.9 ps      +11.8 ps
AXI outputs, setup                      +89.5 ps      +63.7 ps
``rsp`` outputs, setup                  +130.4 ps     +105.4 ps
Intake inputs, setup                    +96.6 ps      +89.0 ps
Channel credits to the top, setup       +35.9 ps      +27.3 ps
Port groups, worst hold                 +17.1 ps      +20.8 ps
======================================  ============  ====================

The final stage reports:

.. code-block:: text

   port buffers: 3932 in the edge rows, the farthest 0.531 um off its port's track
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 11.8
   worst slack min 10.9
   tns max 0.0

Sign-off
--------

We ran ``signoff run signoff/esinor_top.toml --only electrical,routing -j 4`` twice. The first
run read the layout of the same flow before the port buffers took the names ``input`` and
``output`` of the placement's own port buffers (same figures, other instance names). Every item of
both checks passed, and the only failures were the two pending rows that no longer had anything
under them (port buffers, and the end-of-line rules at the partition pins), which were then taken
out of ``signoff/pending``. The second run read the committed flow's layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 595 s
           note: neither Liberty nor the SDC limits fanout
   PASS  routing      6 of 6 items passed, 1993 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=5.0425e+05
   SIGNOFF PARTIAL esinor_top (not signed off): 2 passed; not run: lock, design, bench, ...

Its items read ``port_buffers: 0 ports meet logic with no buffer or pad between``, ``rules: 0
violations``, ``shorts: 0 shorts`` and ``opens: 0 of 51758 signal nets open``.

Not checked
-----------

No whole sign-off run has been made on this layout, so timing, IR drop, DRC and LVS of the top with
the edge rows are not confirmed by sign-off. The M5 strap pairs next to the die edges and the M6 stubs
add to the grid, and the ir check was not run. The timing figures are the flow's, with both corners in
one session, and flat timing across the hierarchy was not rerun. Sign-off's clock check holds the
registers on port paths within 30 ps of the mean, and the channel clock-pin buffers move the channels'
registers by about 15 ps towards the top's mean, which that check has not read yet.

The cell table of the design specification (*Cells as routed*) and the ``placed_cells`` row of
``signoff/pending`` still give the counts of run freeze-layout-1, and the layout pictures were not
drawn again.

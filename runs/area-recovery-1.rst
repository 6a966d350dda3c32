Area recovery
=============

Release 1.0 routes at 347,967 cells without fill, taps and decap, against about 295,000 in the
plan, and the layout adds 21% to the synthesized netlist. This record takes that growth down at its
causes, one at a time, and keeps each decisive run with its figures before and after. All cell
counts are those of ``make cell-breakdown`` or, for runs of one level, of the routed DEF with
fill, taps and decap left out. The release 1.0 build was repeated first on this machine from
commit 14fe5f8 and gave the same figures as the release record (347,967 cells, two fewer at the top).

Hold repair
-----------

We measured how far each stage's estimate of hold lies from the extraction on the same channel
netlist, and how flat timing of the chip differs from the channel alone (design specification,
*Hold margins of the layout*). Every estimate error is caught by the next repair, and internal
endpoints read the same flat as alone, so only the repair on the extraction keeps a margin. The
runs below start from the synthesized netlist of release 1.0 and end after detailed routing.

====  =================================================  =======  ===========  ========
Run   Change                                             Channel  Hold cells   Swizzler
====  =================================================  =======  ===========  ========
base  Release 1.0: margins 10, 10 and 5 ps               68,724   3,127        26,328
m0    Margins -0.1, 0 and 1 ps                           68,117   2,600
m0r   m0, chains ordered by leaf of the tree             67,178   1,981
m1    Margins -0.1, -0.1 and 1 ps, chains by leaf        66,709   1,116        25,487
m3    m1 and the kit's hold delay cells in hold repair   66,005   862          25,057
====  =================================================  =======  ===========  ========

A margin of zero still let the repair pad 1,421 ends at global route that met hold narrowly, for
840 buffers, as an allowance for coupling that no limit asks for. Just under zero it pads none.

The scan chains were stitched by location before the tree, so a hop often joined two leaves of the
tree, and 6,697 hold buffers sat on scan inputs. The new step after the tree
(``flow/scan_restitch.tcl``) keeps each chain's flops, its first and its last flop, and orders the
rest by the leaf net that clocks them (for a flop behind a clock gate, the leaf of the gate), a
gate's flops together, each hop to the nearest flop left. In the channel the old order's 44
buffers and inverters that served only scan inputs go. Scan-input hold chains fell to 284 over the
chip, and the shift check passes on every level with the new order.

The kit's hold delay cells (``HB1xp67`` to ``HB4xp67``) stand under the flow's bar of ``xp`` cells,
which keeps narrow cells off the crowded M1 pins. In hold repair alone they took 494 fewer cells in
the channel and 613 fewer in the swizzler than buffers, and all three levels routed with no
violation, so the flow now allows them there and bars them again before every other step.

With these three changes the chip routed at 335,208 cells, with 4,959 hold buffers (15,669 in
release 1.0). Flat timing passed at +10.4 ps setup and +5.5 ps hold.

Port registers clocked early
----------------------------

The channel's ``axi_rdata`` and ``req_data`` capture registers, and the swizzler's ``dt_req*``
ones, are clocked later than the mean arrival that the port budgets count from, so their inputs
are delayed with buffers. We gave the registers behind these ports a clock 20 ps ahead of the rest,
as skew that the tree builds from an ideal latency on their clock pins. The tree met the asked
latencies to within 8 to 10 ps. On the registers' clock pins (runs m0rp and m1hb) the channel
came out 142 cells lighter and 210 heavier than without, and the swizzler 183 lighter. On the
clock gates over these registers (run m2), which the tree can move as a whole, the swizzler grew to
26,836 cells: the registers that capture a port also launch into the next stage over short paths,
which then missed hold by as much as the capture had gained. Neither form pays for the risk to the
sign-off's bound on port registers (within 30 ps of the mean arrival), and both were left out.

Setup repair
------------

Setup repair adds 6,752 cells to each channel. We sorted the channel's repair buffers and rebuilt
gates by the first endpoints that they reach:

===============================  ======  ============
Endpoints served                 Cells   Share
===============================  ======  ============
Clock gate enables               1,914   28%
``u_window``                     1,229   18%
``u_issue.u_ar_queue``           803     12%
``u_meta.u_miss``                630     9%
``u_meta`` (other)               480     7%
All other groups                 1,712   26%
===============================  ======  ============

Most come during global placement, whose timing-driven buffering of the 208 nets that synthesis
leaves to the layout (such as the 128 loads of ``u_inflight.order_q`` data) already added about
5,500 buffers. Placement without timing (run ntd) ended at 66,161 cells, as many as with it. A lower
price of period in the repairs (``set_opt_config -area_per_period 0.5``, run s1) saved no cells
(66,106) and left 14.5 ps of setup TNS after routing. The hold repair's padding for coupling is the
only repair against crosstalk in the flow, and the margins above take it out of the first two
repairs. The worst path after placement (``u_window.dep_q`` to ``u_window.hold_bucket_q``) runs
through the dependency check, the age matrix's oldest-starving search and the bucket select, all
in one cycle by the specification's pipeline (*Window*). Cutting it needs a register inside that
loop, which changes the cycle in which a hold starts, and it was not tried.

Top synthesis with the partitions' views
----------------------------------------

The top was synthesized with its partitions as black boxes without timing, so every enable that
comes from a partition's output was untimed for synthesis, and it kept an enable multiplexer on
7,776 register bits: the rows of the four credit FIFOs and the crossbar queues. Given the
partitions' slow views, it puts 1,521 clock gates over 9,017 bits, and the top synthesizes to
22,563 cells instead of 36,768.

With the new clock tree the top alone missed hold by 1.2 ps on the AXI inputs into the channels,
which the repair could not mend. The third rebudget in *Port budgets* moves the channel's AXI input
hold budget to -16 ps and leaves out the buffer ahead of each channel's clock pin. The top then
routes at 30,554 cells and meets at +16.6 ps setup and +9.6 ps hold alone.

=============================================  =========  =========
Cells as routed                                Release    This run
                                               1.0
=============================================  =========  =========
Channel (each of four)                         68,724     66,083
Swizzler                                       26,328     25,057
Top                                            46,743     30,554
Chip                                           347,967    319,943
Hold buffers, chip                             15,669     5,265
Setup repair, chip                             37,272     31,431
=============================================  =========  =========

Tried and not taken
-------------------

- Clock gates over two or three bits in synthesis (``SYNTH_GATING`` 2). With the whole chip laid
  out again (run g2b) the channel fell by 196 cells and the top grew by 146, 638 cells in all
  (319,305), with timing met at every level alone. That was too little to change the release.
- Synthesis at the higher effort. The synthesis rated its effort-3 build 0.1% worse and kept the
  netlist of the default effort, cell for cell.
- Synthesis without kept registers joined 133 of the channel's registers and 79 of the swizzler's,
  for 1,257 and 383 fewer cells. The sign-off's register-by-register RTL check needs the kept
  registers, so this stays out.

Not run or not judged here
--------------------------

The trials of one level were not timed flat and not signed off. The setup-repair sort counts each
cell once, for the first group of endpoints that it reaches.

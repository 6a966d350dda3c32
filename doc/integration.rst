===============================
Esinor-DSA integration notes
===============================

Esinor-DSA is handed to chip integration as one hardened block, ``esinor_top``, built from
a top level and two kinds of hardened partition (one swizzler, four channels). It sits in a
raster backend between the depth-test unit, which abuts its west edge, and the memory
fabric, which reaches its four AXI4 masters on the east edge. Its ports and behaviour are
given in the interface specification, and its design in the design specification.

Hand-off views
==============

``make handoff`` builds the views from a clean checkout and the installed tools. None of
them has been produced yet, because no level has been routed.

===================  ================================  ==============================  =========================================
View                 Levels                            Corners or modes                State
===================  ================================  ==============================  =========================================
GDS                  Top, merged with both partitions                                  Not yet produced
LEF abstract         Swizzler, channel, top                                            Not yet produced
Liberty timing view  Swizzler, channel, top            SS (0.63 V, 100 C) and FF       Not yet produced
Netlist              Every level, final                                                Not yet produced
SPEF                 Every level                       SS with max RC, FF with min RC  Not yet produced
SDC                  Every level                       ``func``, ``shift``             Written before layout, not yet final
Port budget record   Channel, swizzler                 ``func``                        First budgets only, rebudget not yet done
===================  ================================  ==============================  =========================================

Each timing view is written in a session with one corner loaded, from an SDC without the
driving-cell lines, and the fast view keeps its own clock-to-output. Figures that rest on the
SRAM macros' typical-only views are estimates.

Constraints
===========

Each level has one constraint set per mode, ``func`` and ``shift``, in ps and fF. One set
for the channel signs off all four instances. Its port budgets come from the worst of the
four instance contexts, as the design specification explains in section *Channel
constraint set*. They are rebudgeted once from flat timing with extracted parasitics
across both levels, and the port budget record (*Port budgets*) lists each port's budget
before and after.

The top's port budgets are the specification's and are not to be changed at integration.

=============================  ======================
Ports                          Input and output delay
=============================  ======================
``dt_req*``                    330 ps
``axi*``, ``rsp*``             420 ps
``ring_in_*``, ``ring_out_*``  4 ns, on ``ring_clk``
=============================  ======================

Every timing exception in the sets carries its reason. The ring crossing and the reset
synchronizers are bounded with a maximum delay and have no hold check. There is no
blanket false path.

Clocks and resets
=================

==============  ============================================================================
Signal          Provide
==============  ============================================================================
``clk``         1.2 GHz in functional mode, 100 MHz in scan shift
``ring_clk``    100 MHz, asynchronous to ``clk``
``rst_n``       Asynchronous, active low, at least 30 ns. Also ARESETn of the four AXI ports
``ring_rst_n``  Asynchronous, active low, at least 30 ns
Power-up        ``rst_n`` and ``ring_rst_n`` low together for at least 80 ns
``scan_en``     1 in scan shift, 0 otherwise
``test_mode``   1 during scan test, 0 in functional mode
==============  ============================================================================

The fabric should be reset by the same ``rst_n``. The block's AXI outputs fall up to five
``clk`` cycles after ``rst_n`` falls, so the fabric must ignore them while ARESETn is low.

Power
=====

The block has one supply pair, VDD and VSS. The partitions route on M1 to M6 with their
supply pins on M6. The top joins them with M7 straps and carries the mesh on M8 and M9,
which carry power alone. The top's signals use M1 to M7 in its own area and only M7 over the
partitions.

Power enters from the chip's bump array, with each rail's bumps 50 um apart, and the IR
sources are the M9 strap under each bump's 16 um pad, along the pad's length. The static drop budget is 3% of the supply per
rail: 2.0% from the bumps to the partitions' M6 pins and 1.0% inside each partition. For
IR analysis each payload macro (fakeregfile_128x64) counts 3 mW and each metadata macro
(fakeram_256x64) 4 mW. On the workload run at the typical corner the block draws 250.4 mW:
52.5 mW for each channel, 15.2 mW for the swizzler and the rest in the top's own cells
(sign-off runs of each level, records *Whole sign-off run of the channel*, *of the
swizzler* and *First whole sign-off run of the top*). The top's static drop is over its
2.0% share on VSS (2.89%), which stays open.

Floorplan and pins
==================

The outline is 1.6:1, tall. It was planned at about 256 by 410 um and is frozen with the
RTL at 276.48 by 444.96 um (123,022.5 um\ :sup:`2`, design specification, section *Outline
at RTL freeze*). The swizzler lies on
the west edge, the top's logic in a strip east of it, and the four channels stack along
the east edge with channel 0 to the north.

=====  ===========================================================================================
Edge   Pins
=====  ===========================================================================================
West   ``dt_req0_*``, ``dt_req1_*``
East   ``axi0_*`` to ``axi3_*`` from north to south, each channel's ``rspC_*`` beside its AXI port
North  ``ring_in_*``, ``ring_out_*``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ===========================================================================================

Scan
====

The block has seven chains, kept inside one level and one clock domain. The scan flop has
only an inverted output, and data inverts at each flop of a chain. The chain order is
written out with the layout for the pattern tools. The chain lengths follow from the
stitching, which has not run yet.

======  ========================  ============
Chain   Flops                     Shift clock
======  ========================  ============
0       Top, ``clk`` domain       ``clk``
1       Top, ``ring_clk`` domain  ``ring_clk``
2       Swizzler                  ``clk``
3 to 6  Channels 0 to 3           ``clk``
======  ========================  ============

Software rules
==============

The block relies on the driver for the following.

- Every tile of a surface has a valid state in its metadata regions before the first
  request to that surface. The block never initializes tile states.
- A descriptor or a clear value changes only while no request to that surface is in the
  block.
- Before a metadata page is reused, the driver waits for the block to be idle, starts a
  flush in every channel (META_CONTROL) and waits until every channel reads not busy.
- After a ring reset, every packet that was in the ring is lost and must be sent again.

Known limits
============

- The block is not signed off. No level has been routed, and none of the views above
  exists.
- A metadata fill whose response is not OKAY is installed as returned and not reported.
- A 64-byte metadata line holds the states of 256 tile slots, but only the slots of tiles
  that map to its channel are used, about a quarter of them. The cache reaches about 4,096
  tiles per channel.
- The block's AXI ``valid`` outputs fall up to five cycles after ARESETn.
- Lookups waiting on one metadata fill resolve one every two cycles after the fill is
  installed, and a lookup waits behind the queued lookups of its set even when they are
  for another line.
- A metadata write-back read or fill install waits while lookups keep its way busy, for
  up to 63 cycles. In the one cycle it then takes the way, a hit to that way is queued and
  can wait for an unrelated fill. The same holds for a queue head that has given way to new
  lookups for 63 cycles.
- The in-flight table hashes tiles into 64 buckets, so a read can wait for the B of a
  write to another tile in the same bucket, for at most the age limit and the drain of
  that bucket.
- The window holds 32 entries (``WINDOW_DEPTH``), the least of its accepted range, so that
  the block stays near its planned cell count. The payload macros have 128 rows, of which
  32 are used.

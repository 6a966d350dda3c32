Production scan chains and spare cells
======================================

Release 1.1 had one scan chain a partition, so a channel's chain held 16,685 flops and one load
took 167 us at 100 MHz, and no level held spare cells for a metal-only change. These runs split
every clock domain into chains of at most 1,024 flops, put a group of spare cells in every
30 um tile that holds rows, and fix the testbench's random-order race. The runs start from the
synthesized netlists of the new RTL, whose scan ports are buses of 17 (channel), 7 (swizzler)
and 85 (top) bits, and end after the final stage of every level.

Chains
------

The stitch after global placement cuts each domain into stripes of equal flop count along the
edge that holds its scan pins, each a serpentine over an even number of bands, so that a chain
starts and ends beside its pins. The floorplan holds each partition scan pin to a window of
1.5 um at the height of its stripe, and the pin placer puts the top's partition chain ports at
the x of the partition pins that they feed. A first version placed the pins exactly, and two
swizzler pins landed on M4 supply shapes, which gave four router violations. With the window the
placer picks a free track, and every level routes clean.

The tree-aware order of release 1.1 groups a chain's flops by the leaf that clocks them. With
17 chains a channel, each stripe crosses many leaves, and the routed channel had 143 hold
buffers on scan inputs. A hop between two leaves whose clock paths part three or more buffers
above the flops gets the OCV derate on both unshared paths. The order now visits together the
leaves under one buffer two levels up, and within them those of one parent buffer:

==========================================  =======  ========  ===  =================
Scan-input hold buffers                     Channel  Swizzler  Top  Chip (4 channels)
==========================================  =======  ========  ===  =================
Release 1.1, one chain a partition          42       72        15   255
17, 7 and 10 chains, order by leaf alone    143
17, 7 and 10 chains, two-level order        44       41        24   241
==========================================  =======  ========  ===  =================

The price is scan wire: the flop-to-flop links of a channel came to 43.8 mm against 33.2 mm in
release 1.1 (measured on the first routed build of these runs, before the port buffer change
below). Chain lengths are 981 and 982 in a channel, 999 and 1,000 in the swizzler, 993 and
994 on the top's core clock and 226 on its ring clock.

Spare cells
-----------

``flow/spare_cells.tcl`` divides the core into tiles of at most 30 um on a side and places a
group in the two abutting rows nearest the centre of each tile with 30 um\ :sup:`2` of free
rows, after the taps and before the pins and the grid. The cells are fixed, and the gates, ties
and tie nets are kept from repair. The counts stay the same from floorplan to final at every
level (28 groups a channel, 8 in the swizzler, 52 at the top, 2,064 cells over the chip), and
repair reports that it left the spare tie nets alone (RSZ-9918). The tree builder took the same
sinks as without spares. A run of the swizzler and the channel with and without spares gave
setup +24.1 and +19.6 ps (swizzler) and +14.1 and +22.9 ps (channel). The channel's worst path
passes no nearer than 9 um to any group, so we read its loss as placement variation, which one
run of each cannot prove.

A lost port buffer
------------------

The first sign-off run of the new channel failed its electrical check on one port::

   FAIL  electrical   12 of 13 items passed, 586 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_arready

Setup repair at placement had removed the port's buffer as it would any other. Every setup
repair now notes the ports that have their own buffer or inverter and inserts a buffer on any
that lost it, before the legalization that follows. Only ``axi_arready`` was affected, and the
electrical check then passed. The channel's setup repair took a different course after that
buffer and added 8,473 cells against 7,020 before, so the channel grew from 66,030 to 66,520.

Results
-------

================================  ======================  ======================
Figure                            Release 1.1             Release 1.2
================================  ======================  ======================
Longest chain, load at 100 MHz    16,685 flops, 167 us    1,000 flops, 10.0 us
Chains (top's bus)                7                       85
Spare groups, cells               0                       172, 2,064
Cells as routed                   319,943                 323,617 (321,553 without spares)
Flow setup / hold, channel        +10.4 / +6.5 ps         +24.1 / +7.5 ps
Flow setup / hold, swizzler       +13.7 / +6.5 ps         +5.1 / +6.4 ps
Flow setup / hold, top            +16.6 / +9.6 ps         +27.7 / +7.6 ps
Router violations                 0, 0, 0                 0, 0, 0
================================  ======================  ======================

The project's checks on the 1.2 layouts: the floorplan and chain check and the shift
simulation pass at every level, and the top's shift simulation checks all 85 chains through the
partitions' netlists. The shift simulation was seen to fail on two flops swapped inside a
channel chain and on channel chains 0 and 16 crossed, which the release 1.1 bench passed. The
chain check was seen to fail on a spare flop stitched into a chain, on a functional flop left off
every chain, and on a group without its XOR2. The hand-off chain list was seen to fail on a chain
cut in the middle and on a chain forked onto two scan inputs.

Testbench
---------

Seven processes drew from one generator, and on the same edge the simulators ran them in
different orders, so the random traffic followed the simulator. Each now has its own
generator, no statement draws twice, and the drivers wait for the inactive region of their edge.
Both simulators then give identical port traces in all twelve runs (205,418 transfers), and the
sign-off's gate-level runs give every figure of the RTL on the synthesized and routed netlists of
every level. The new traffic no longer lined up writes with the core reset, and the mutant that
drops the AW queue's valid reset survived, so the resets run now holds writes at a low
``awready`` in every channel while the core reset falls. Mutants then stand at 29 of 30, 30 of
30 and 29 of 30 (channel, swizzler, top), 20 of 20 in control logic at each.

Sign-off runs
-------------

Whole runs of the sign-off command on these layouts (``record-1.2``) wrote ``runs/signoff.csv``
with ``--record``: the channel and the swizzler side by side, then the top, which reads their
passing runs for its levels and power checks.

.. code-block:: text

   SIGNOFF PASS esinor_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS esinor_swizzler: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS esinor_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  =====================  =====================  =====================
Figure                     Channel                Swizzler               Top
=========================  =====================  =====================  =====================
Setup / hold slack         +30.2 / +7.0 ps        +10.8 / +6.4 ps        +25.8 / +7.6 ps
Lines / branches covered   100% / 98.9%           100% / 100%            100% / 99.0%
Mutants, all / control     29 of 30 / 20 of 20    30 of 30 / 20 of 20    29 of 30 / 20 of 20
Static drop, VDD / VSS     0.79% / 0.79%          0.46% / 0.56%          1.21% / 1.28%
Power, workload, TT        53.1 mW                14.7 mW                240.1 mW
=========================  =====================  =====================  =====================

The new traffic leaves five branches of the channel uncovered against four in release 1.1,
still above the limit. Flat timing of the hierarchy (``make checks``) meets setup by +5.1 ps and
hold by +18.4 ps at the slow corner and +190.2 and +6.4 ps at the fast one, and SLVT stands at
14.7% of the chip's cells. The last netlist of every level is equivalent to its RTL (``make
equivalence``), and the early sign-off of each placed level passes.

Not run
-------

The top's surviving mutant has no proof, since the proof's two processes took 16 GB each and
were stopped. No run with the release bars from a clean checkout was made in these runs.

Known weaknesses
----------------

- The top's own chains start 65 to 165 um from their south-edge ports, and its ring-clock
  chain runs about 500 um each way, because the ring flops sit at the north edge and every scan
  port is on the south edge.
- A partition's scan pin is placed from a prediction of its stripe made from the row area
  before placement. In the channel the end flops of the stripes under the south metadata macro
  land up to 22 um from their pins.
- The hand-off chain list of the top follows each partition chain through that partition's own
  list, and checks only the pin names against it.
- The shift simulation has no delays, so shift-path hold rests on the timing of mode
  ``shift`` alone.
- The spare flop is kept only by its fixed placement and by having no timed path, since a kept
  flop stops the tree builder. A metal-only change must first clear the keep on the gates, ties
  and tie nets that it rewires. Rows that cross a tile boundary are not used for groups, and the
  top's edge rows hold none.
- The testbench's drivers rely on each simulator running the inactive region after the
  active one, as both tried simulators do. No third simulator was tried.

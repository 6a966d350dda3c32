===============================
Esinor-DSA integration notes
===============================

Esinor-DSA is handed to chip integration as one hardened block, ``esinor_top``, built from a
top level and two kinds of hardened partition (one swizzler, four channels). It sits in a
raster backend between the depth-test unit, which abuts its west edge, and the memory fabric,
which reaches its four AXI4 masters on the east edge. Its ports and behaviour are given in the
interface specification and its design in the design specification. The views that come with
it, and what was checked on each, are listed in *Hand-off views*.

Outline and placement
=====================

The block is a rectangle of 276.480 by 444.960 um (123,022.5 um\ :sup:`2`, 1.61:1), frozen with
the RTL. Coordinates below are in um from its lower left corner, north up.

==============  ===================  ========================  ==============================
Instance        Cell                 Lower left corner         Size
==============  ===================  ========================  ==============================
``u_channel0``  ``esinor_channel``   (64.320, 333.696)         208.224 x 99.360
``u_channel1``  ``esinor_channel``   (64.320, 226.368)         208.224 x 99.360
``u_channel2``  ``esinor_channel``   (64.320, 119.040)         208.224 x 99.360
``u_channel3``  ``esinor_channel``   (64.320, 11.712)          208.224 x 99.360
``u_swizzler``  ``esinor_swizzler``  (4.032, 112.320)          27.648 x 220.320
==============  ===================  ========================  ==============================

The top's own cells fill the 32.6 um strip between the swizzler and the channels and the space
north and south of the swizzler. The plain channels between the channels are 8 um wide. Rows
stop 4 um short of every partition on the strip's side. The 4 um gaps between the partitions and
the west and east die edges hold rows of their own, 0.5 um clear of the partitions, which carry
only the port buffers and their taps.

The block uses every metal layer it is drawn in. Signals run on M1 to M7 (the partitions on M1
to M6, the top on M7 over them), and M8 and M9 carry the supply mesh over the whole outline.
Chip-level wiring must therefore not cross the block on any layer up to M9, and no cell of the
chip may be placed inside the outline.

Pins and budgets
================

Every signal pin lies on the die edge. Those that face a partition pin (intake, AXI and ``rsp``)
take that pin's layer and height. The others were placed by the pin placer on the north and south
edges. Every digital port has a buffer of its own at the top level. The 3,932 facing ports have it
in the edge gap, in the row nearest the port's track, with its input towards the port, so both of
its wires run straight along that track. The other 112 ports meet the top's own cells, and their
buffers stand in the top's rows near their pins.

=====  ======================================  ======  =======================================
Edge   Ports                                   Layers  Span along the edge
=====  ======================================  ======  =======================================
West   ``dt_req0_*``, ``dt_req1_*``            M4, M6  y = 116.3 to 328.0, facing the swizzler
East   ``axi0_*``, ``rsp0_*``                  M4, M6  y = 335.2 to 426.0, facing channel 0
East   ``axi1_*``, ``rsp1_*``                  M4, M6  y = 227.9 to 318.6, facing channel 1
East   ``axi2_*``, ``rsp2_*``                  M4, M6  y = 120.6 to 211.3, facing channel 2
East   ``axi3_*``, ``rsp3_*``                  M4, M6  y = 13.3 to 104.0, facing channel 3
North  ``ring_out_*``                          M5, M7  x = 7.6 to 30.0
North  ``clk``, ``rst_n``, ``ring_rst_n``      M5, M7  x = 39.7, 52.7 and 54.2
North  ``ring_clk``, ``ring_in_*``             M5, M7  x = 68.2, and 70.2 to 101.4
South  ``scan_en``, ``test_mode``, ``scan_*``  M5, M7  x = 2.0 to 64.5
=====  ======================================  ======  =======================================

The budgets at the die edge are the specification's and must not be changed at integration. Each
is an input or output delay counted from the mean clock arrival at the block's registers, in mode
``func`` unless noted. The block's constraints assume a BUFx2 (RVT) driving every input and a
4 fF load on every output.

========================================  ============  ===========  ====
Ports                                     Clock         Max (setup)  Min
========================================  ============  ===========  ====
``dt_req*``                               ``clk``       330 ps       0 ps
``axi*``, ``rsp*``                        ``clk``       420 ps       0 ps
``ring_in_*``, ``ring_out_*``             ``ring_clk``  4 ns         0 ps
``scan_in``, ``scan_out``, ``test_mode``  ``clk``       100 ps       0 ps
Same, mode ``shift``                      ``clk``       3 ns         0 ps
========================================  ============  ===========  ====

Chain 9 of ``scan_in`` and ``scan_out`` is timed on ``ring_clk``, the others on ``clk``. The
resets have no input budget. A maximum delay of 800 ps from ``rst_n`` and ``ring_rst_n`` to the
first stage of their synchronizers keeps the reset wire within one core cycle, and they have no
hold check. ``rst_n`` also holds the twelve AXI valid ports low, and its path to them is bounded
by a maximum delay of 845 ps, the ports' 420 ps output budget, the 25 ps setup uncertainty and
400 ps inside the block.

Clocks
======

==============  ==================  ==================  ============================================
Clock           Mode ``func``       Mode ``shift``      Source
==============  ==================  ==================  ============================================
``clk``         833.3 ps, 1.2 GHz   10 ns, 100 MHz      Core clock of the raster backend
``ring_clk``    10 ns, 100 MHz      10 ns, 100 MHz      Clock of the chip's register ring
==============  ==================  ==================  ============================================

The two clocks are asynchronous and meet only in the ring crossing and the reset synchronizers,
which the constraints bound with a maximum delay and no hold check. The block builds its own
clock trees. The top's tree runs from the ``clk`` pin down the strip to the partitions' clock
pins and the top's flops, and each partition has its own tree behind its pin. The insertion
delay of these trees is part of the arcs of the block's timing views, so the chip's tree must
be balanced against the views and not against the pin. Setup uncertainty is 25 ps and hold
uncertainty 8 ps, with 5% on-chip variation early and late.

Resets
======

``rst_n`` resets the core domain and is also ARESETn of the four AXI ports, so the fabric resets
with the block. ``ring_rst_n`` resets the ring domain. Both are asynchronous and active low.

=======================  =================================================
Reset                    Minimum low time
=======================  =================================================
``rst_n`` alone          30 ns (3 ``ring_clk`` periods, 36 ``clk`` cycles)
``ring_rst_n`` alone     30 ns
Power-up, both together  80 ns (8 ``ring_clk`` periods)
=======================  =================================================

Both clocks must run while a reset is low, because each reset is synchronized into both clock
domains. At power-up we expect the following sequence:

1. Start ``clk`` and ``ring_clk``, with ``rst_n`` and ``ring_rst_n`` low.
2. Hold both low together for at least 80 ns, then release them in any order.
3. Wait for ``dt_req0_ready`` and ``dt_req1_ready``, which rise within six ``clk`` cycles of
   ``rst_n`` rising, and for ``ring_in_ready``, which rises within nine ``ring_clk`` cycles of
   the later reset rising.
4. Program the block over the ring (see below), then send requests.

After power-up either reset may be asserted alone, at any time and for at least 30 ns. A
``rst_n`` alone clears the window, the FIFOs, the metadata cache (dirty lines are lost) and every
register, so the block must be programmed again. A ``ring_rst_n`` alone drops the packets in the
ring and keeps the registers. The block holds its AXI ``valid`` outputs low while ``rst_n`` is
low, as the AXI protocol asks of a master in reset (interface specification, *Resets*).

Programming over the register ring
==================================

The block is programmed with 48-bit packets on ``ring_in``, and every packet comes back on
``ring_out`` as a response, in the order it went in. Bits ``[44:42]`` name the node (0 top, 1
to 4 channels 0 to 3, 5 swizzler), bits ``[41:32]`` the register, bit 45 a write and bits
``[31:0]`` the data. The interface specification, section *Register ring*, gives the format and
every register. Before the first request the driver must:

1. Write each surface's descriptor in the swizzler (node 5): surface *s* uses addresses ``8s``
   to ``8s+6``, which hold the depth and stencil plane bases (DEPTH_BASE_LO, STENCIL_BASE_LO,
   BASE_HI), the pitch and tiling (LAYOUT) and the bank and channel swizzle masks (SWIZZLE).
2. Write each surface's metadata bases in the same descriptor: DEPTH_META_LO and
   STENCIL_META_LO at ``8s+2`` and ``8s+3``, with their upper eight bits in BASE_HI. Each plane
   has its own metadata region, and every tile of the surface must hold a valid state there
   before the first request, because the block never initializes tile states.
3. Write the clear values of each surface in every channel (nodes 1 to 4): DEPTH_CLEAR at
   ``0x00 + s`` and STENCIL_CLEAR at ``0x10 + s``.

A write takes effect before its response leaves the node, so the driver can wait for the
response before it sends requests that use the surface. A descriptor or clear value may change only while
no request to that surface is in the block.

Before a metadata region is reused or read by another agent, the driver flushes the metadata
caches: with the block idle, it writes 1 to bit 0 of META_CONTROL (address 0x20) in each of the
four channels, then reads META_CONTROL until bit 0 (busy) reads 0 in every channel. Busy falls
once every dirty line has been written back and has its B response, and every line is then
invalid. The block is idle when CREDITS (node 0, address 0x000) reads 32 for each of the four
channels. The same reads return FILL_ERROR in bit 1 (see *Metadata fill errors*).

Power
=====

The block has one supply pair, VDD and VSS. Each partition has M1 and M2 rails, M5 and M6 straps
and its supply pins on M6. The top joins them with M7 straps and carries a mesh of 2.0 um straps
at an 8 um pitch on M8 and M9.

Power enters from the chip's bump array. Each rail's bumps stand on a 50 um square grid, both
rails share the columns, and each VSS row lies halfway between two VDD rows. Every 16 um pad
is at least 2 um inside the die. Positions are pad centres from the block's origin, in um:

======  ===========================  ===========================  =====
Rail    Columns (x)                  Rows (y)                     Bumps
======  ===========================  ===========================  =====
VDD     13.24 + 50k, k = 0 to 5      22.48 + 50j, j = 0 to 8      54
VSS     13.24 + 50k, k = 0 to 5      47.48 + 50j, j = 0 to 7      48
======  ===========================  ===========================  =====

A pad joins every M9 strap of its rail that lies wholly under it (two at the 8 um pitch), and
the IR sources are points every 2 um along those straps under the pad, taken from the top's
floorplan.

The specification allows a static drop of 3% of the supply per rail. It is shared out as 2.0% for
the top, from the bumps to the partitions' M6 pins, and 1.0% inside each partition, because the
two drops add. For the analysis each payload macro (fakeregfile_128x64) counts 3 mW and each
metadata macro (fakeram_256x64) 4 mW. The power on the workload run and the static drop of each
level, for the layout handed off, are given with the runs that measured them in the README's
table, section *Targets and results*.

The bump pattern is an assumption of this
analysis, so a chip bump plan with fewer bumps over the block, or without bumps over its M9
straps, raises the drop.

What the integrator provides
============================

- ``clk`` and ``ring_clk`` at the rates above, and the resets with the minimum lengths and the
  power-up sequence above. The fabric is reset by the same ``rst_n``.
- Drivers and loads within the constraints' assumptions, and interface timing within the budgets
  at the die edge.
- Bumps over the block in the pattern above, on the block's M9 straps.
- AXI4 defaults in the fabric for AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION, which are not
  ports of the block.
- ``scan_en`` and ``test_mode`` held at 0 in functional mode.
- The layouts of the SRAM macros (fakeram_256x64 and fakeregfile_128x64), which the block's GDS
  holds as empty cells.
- A driver that follows the programming rules above and under *Software rules*.

The integrator must not change the top's budgets or the partitions' constraint sets, place cells
or route inside the outline, or flatten the block, since its sign-off holds only for the views
as built.

Scan
====

The block has 85 chains of at most 1,024 flops, so one load takes at most 10.24 us at 100 MHz.
Each is kept inside one level and one clock domain and has its own pair of bits in ``scan_in``
and ``scan_out`` (interface specification, *Scan*). The scan flop has only an inverted output, so
data inverts at each flop of a chain. ``make handoff`` writes, for each level, the chain list
that the pattern tools need: every chain's ports, clock and length, and its flops in shift order
with the polarity at each, traced from the routed database.

==============================  ========================  ============
Chains                          Flops                     Shift clock
==============================  ========================  ============
0 to 8                          Top, ``clk`` domain       ``clk``
9                               Top, ``ring_clk`` domain  ``ring_clk``
10 to 16                        Swizzler                  ``clk``
17 + 17 *c* to 33 + 17 *c*      Channel *c*               ``clk``
==============================  ========================  ============

Spare cells
===========

Every level holds groups of spare cells for metal-only changes (design specification, *Spare
cells*). Their cells are named ``spare_`` and fixed, their inputs are tied by the group's own
tie cells and their outputs are open. A change takes an input over by cutting it from its tie.

Software rules
==============

The block relies on the driver for the following.

- Every tile of a surface has a valid state in its metadata regions before the first request to
  that surface. The block never initializes tile states.
- A descriptor or a clear value changes only while no request to that surface is in the block.
- Before a metadata page is reused, the driver waits for the block to be idle, starts a flush in
  every channel (META_CONTROL) and waits until every channel reads not busy.
- After a ring reset, every packet that was in the ring is lost and must be sent again.
- The driver reads FILL_ERROR in every channel, for example at the end of
  every render pass and with every flush, and recovers as described under *Metadata fill
  errors* when it reads 1.
- A B with SLVERR or DECERR on a metadata write-back (ID 1) leaves that line's states stale in
  memory, and WRITE_ERRORS does not tell which ID failed. A nonzero WRITE_ERRORS can therefore
  mean a failed write-back, and the driver then recovers as under *Metadata fill errors*.

Metadata fill errors
====================

A metadata fill whose ``rresp`` is not OKAY sets FILL_ERROR (bit 1 of
META_CONTROL) in its channel. The line is still installed as it came back, so the states of its
tiles may be wrong, and requests that met them may have acted on a wrong state. For example, a
WRITE to a clear tile that reads as expanded writes its quad without expanding the tile, and a
READ of an expanded tile that reads as clear returns the clear value. The bit names no line,
and a flush writes the bad line back to memory if it is dirty. The driver therefore treats the
metadata of every surface in use since it last read the bit as 0 as lost, and rebuilds it in
this order:

1. Stop sending requests and wait until CREDITS reads 32 for every channel.
2. Flush all four channels and wait until bit 0 of META_CONTROL reads 0 in every channel, as
   under *Programming over the register ring*. No line is then cached in any channel and no
   fill or write-back is outstanding, so nothing that the block holds can overwrite memory
   later.
3. Rewrite both metadata regions of every surface in use, in memory. A plane's region holds 256
   bytes for each group of 256 tile indices (one 64-byte line per channel), from the plane's
   metadata base up to the group of the surface's highest tile index. Every byte is written
   0x55, which is state 1 (clear) in all four of its slots, so every tile reads as its
   surface's clear value. A surface that has only been read since the bit last read 0, and
   whose tiles were all expanded, may be written 0x00 (expanded) instead, because its memory
   still holds every tile's data. These writes must have reached memory before step 5.
4. Write 0x2 to META_CONTROL in every channel and read it back. Bit 1 must read 0, and bit 0
   stays 0 because a write with bit 1 alone starts no flush. The bit is cleared only now, and
   not together with the flush (0x3), because a fill that is still outstanding when a flush
   starts can return during the flush and set the bit again. Busy falls only once the channel
   has no access waiting for its response, so no fill can return after step 2.
5. Send requests again. Surfaces that were rewritten as clear are drawn again.

For example, a surface of 512 by 2,048 pixels with tiling 0 and a pitch of 64 has 64 by 256
tiles, with indices 0 to 16,383. Each of its planes then has 64 groups, and its metadata region
is the 16 KB from the plane's metadata base.

Known limits
============

- A metadata fill whose response is not OKAY is installed as returned. FILL_ERROR reports it,
  but the bit names neither the line nor the surface, so the driver gives up the
  metadata of every surface in use and rebuilds it (see *Metadata fill errors*). Release 1.2
  does not report it.
- A 64-byte metadata line holds the states of 256 tile slots, but only the slots of tiles that
  map to its channel are used, about a quarter of them. The cache reaches about 4,096 tiles per
  channel.
- A lookup waits behind the queued lookups of its set even when they are for another line.
  Behind a miss, a stream of one lookup a cycle through that set keeps full rate, but its
  lookups keep the latency of the queue until the intake pauses.
- The AXI valids follow ``rst_n`` low within 0.4 ns at the pins, so a fabric that samples them
  sooner after ``rst_n`` falls can still see one high (interface specification, *Resets*).
- A metadata write-back read or fill install waits while lookups keep its way busy, for up
  to 63 cycles. In the one cycle it then takes the way, a hit to that way is queued and can
  wait for an unrelated fill. The same holds for a queue head that has given way to new
  lookups for 63 cycles.
- The in-flight table hashes tiles into 64 buckets, so a read can wait for the B of a write to
  another tile in the same bucket, for at most the age limit and the drain of that bucket.
- The window holds 32 entries (``WINDOW_DEPTH``), the least of its accepted range, so that the
  block stays near its planned cell count. The payload macros have 128 rows, of which 32 are
  used.

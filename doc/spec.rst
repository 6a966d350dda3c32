================================
Esinor-DSA design specification
================================

Esinor-DSA is the depth-stencil address and reorder unit of the GPU's raster backend. The
GPU has eight raster backends, each with one Esinor, and each Esinor serves four of the
GPU's 32 memory channels. It takes two quad requests a cycle from the depth-test unit,
turns each into a depth-plane and a stencil-plane access, and issues them on four AXI4
masters, one per memory channel. Each channel keeps its accesses in a reorder window so
that it can favor open DRAM rows, and it never lets an access pass an older one to the
same tile. Each channel also caches the per-tile fast-clear state and answers reads of
cleared tiles without touching memory.

The block is built in ASAP7 at 1.2 GHz, about 295,000 cells and 16 SRAM macros, as a top
level with two kinds of hardened partition. The ports, formats, registers and the outcome
of every collision are specified in the interface specification, which this document
does not repeat.

Targets
=======

=================================  =============================================================================
Target                             Value
=================================  =============================================================================
Core clock ``clk``                 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C
Ring clock ``ring_clk``            10 ns, asynchronous to ``clk``
Scan shift                         10 ns on both clocks
Intake rate                        Two quads a cycle
Issue rate                         One AXI address a cycle in each channel when traffic spreads across channels
Latency                            12 cycles at most from accept to AxVALID (interface specification, *Latency*)
Setup and hold uncertainty         25 ps and 8 ps; hold also at FF
On-chip variation                  5% early and late, 10% on the SRAM macros
Vt mix                             SLVT at most 32% of cells, LVT unrestricted
Static IR drop                     3% per rail: 2.0% top, 1.0% partition
Start utilization                  Channel 62%, swizzler 68%
Plain channels between partitions  10 um at most
=================================  =============================================================================

Normal operation
================

We follow one depth write through the block. The depth-test unit presents a WRITE on lane
0 for quad (13, 600) of surface 2, with ``depth_mask`` 0xF and ``stencil_mask`` 0. The
swizzler accepts it at edge 0 and reads descriptor 2 at edge 1. At edges 2 and 3 it forms
tile index 9603 and the linear address 0x0040258310, and at edge 4 it swizzles the address
to 0x004025C310, which falls in channel 3, bank 14. The stencil mask is zero, and
only one plane access, for the depth plane, leaves the swizzler.

At edge 5 the top's crossbar writes the access into channel 3's credit FIFO, and at edge 6
the FIFO head moves to the edge register beside channel 3, spending one credit. Channel 3
registers it at edge 7 and compares its metadata line 0x00600025C0 with the tags in flops.
At edge 8 it inserts the access into a free window entry, writes the quad's data into the
payload SRAM row of that entry, and reads the hit way's metadata word. At edge 9 the tile's
state resolves to expanded, which makes the access a plain quad write. The picker grants it at
edge 10 into the AW register (``awvalid`` high at the east edge), and the payload row is
read into the W register by edge 12. Once the payload row of its last beat is read, the entry is released
and a credit goes back to the top.

A READ follows the same path, but its entry is released when it is picked, since the AR
register then holds all that the read needs. The R beat
carries the request ID, plane and byte lane in its RID, and the channel forms the ``rsp``
from RID and RDATA alone. A READ of a clear tile is answered on ``rsp`` from the clear
value register after it is picked, with no memory access.

While the window holds many accesses, the picker prefers accesses that hit the open row of
their DRAM bank, and then the oldest. An access never passes an older access to the same
tile of the same plane when either of them writes. Two reads may pass each other freely.

Levels and partitions
=====================

========  ===================  ================================  =================  =============  ========
Level     Module               Instances                         Synthesized cells  Routed cells   Ceiling
========  ===================  ================================  =================  =============  ========
Top       ``esinor_top``       1                                 22,564             32,293         60,000
Swizzler  ``esinor_swizzler``  ``u_swizzler``                    20,711             24,760         90,000
Channel   ``esinor_channel``   ``u_channel0`` to ``u_channel3``  58,060 each        67,463 each    110,000
Block                          with four channels                275,515            326,905
========  ===================  ================================  =================  =============  ========

The cell counts are those of the release 1.4 layout, spare cells included, as ``make cell-breakdown`` sorts them in *Cells as routed*. The top's counts are its own logic without
the five partition instances, and the routed counts leave out fill, tap and decap cells. The
ceiling is the ``cells`` figure of each level's locked limits. The plan had estimated 30,000
cells of top logic, 45,000 for the swizzler and 55,000 for each channel at 64 entries, and
*Sizing* explains where the build departs from it.

Both partitions are hardened once and instantiated with no parameter override. A channel
learns its index from the tied input ``channel_index``. The window depth is the package
constant ``WINDOW_DEPTH``, set to 32 (see *Sizing*), which the channel takes as the default
of its own parameter. Every level has its own constraints, sign-off configuration and
design description.

Data flow and pipeline
======================

The pipeline below is the path of an access with an empty window, a metadata hit and no
contention. Edge *n* is the *n*-th rising edge of ``clk`` after the accept.

======  ========  ===========================================================================
Edge    Level     Stage
======  ========  ===========================================================================
0       swizzler  Intake register (accept)
1       swizzler  Surface descriptor read
2       swizzler  Tile index as a carry-save sum (product and addend)
3       swizzler  Tile index, tile slot, both plane linear addresses, both metadata line sums
4       swizzler  Bank and channel swizzle, four plane accesses out (registered)
5       top       Crossbar into the per-channel credit FIFOs
6       top       Edge register beside each channel
7       channel   Input register, metadata tag compare from the tag flops
8       channel   Window insert with address compare, payload write, hit way's metadata read
9       channel   Tile state resolve with the pending-state overlay, entry ready
10      channel   Pick, AW or AR register (AxVALID)
11, 12  channel   Payload SRAM read, W register (WVALID)
======  ========  ===========================================================================

AxVALID therefore rises at edge 10, two cycles inside the 12-cycle bound, and WVALID at
edge 12, exactly on it. We keep the two spare cycles for AxVALID rather than spend them,
because the risky paths of the design sit on this route:

- The end channels lie farthest from the crossbar at mid-height. The long wire runs from
  the FIFO to the edge register beside each channel, inside the top, and takes a full cycle
  (edge 6). The edge register to channel hop is short in every instance.
- The picker must grant and update the age matrix in one cycle (edge 10), or a channel
  cannot issue every cycle.
- The payload read (218 ps clock-to-output at SS, plus the 10% derate) feeds the W register
  two cycles after the pick, and the W data then crosses the channel's edge to the top's
  port. The payload macros stand near the channel's east edge, and the W data leaves the
  channel from the slots of the W queue through a one-hot selection of three. The crossing
  is therefore only the 4 um from the W pins to the die edge, within the AXI port budget.

Swizzler
========

The swizzler holds the 16 surface descriptors in flops and computes four plane accesses a
cycle. Each lane has an intake skid buffer: the intake ``valid`` lands in a flop and
``ready`` comes from a flop. A request with a reserved op is dropped and counted at intake.

Each lane has a depth and a stencil address generator. The tile index of either tiling
mode is one product and one addend: for block tiling the factor 16 is folded into the
multiplier and the Morton bits of the tile into the addend. A carry-save tree of 15 rows
reduces them to a sum and a carry row at edge 2. At edge 3 each of the tile slot, the two
plane linear addresses and the two metadata line sums takes one carry-save step and one
carry-propagate add from that pair. Edge 4 applies the channel and bank XOR swizzle, and
the output register holds the four plane accesses and their channels. Fields that the
plane access format fixes (the plane bit, the low address bits, the upper data bits of a
stencil access) take no flop and no partition port. The crossbar ties them when it
rebuilds each access, so the swizzler drives no constant output.

The whole pipeline holds while the top's ``stop`` is high. The intake ``ready`` is
``stop`` inverted and registered, and is 0 in reset. A request that was accepted in the
cycle in which ``stop`` rose waits in the skid buffer.

Top
===

Crossbar and credit FIFOs
-------------------------

Each channel has a credit FIFO in the top. The crossbar writes every plane access of a
cycle into the FIFO of its channel, up to four writes a cycle into one FIFO, in intake
order (lane 0 depth, lane 0 stencil, lane 1 depth, lane 1 stencil). Because each channel
has its own FIFO, no access waits behind one for another channel, and because the writes
keep intake order, two accesses to one tile from both lanes of a cycle reach their
channel oldest first.

A FIFO is eight entries deep, built as four interleaved banks of two rows. The *k*-th
write of a cycle goes to slot ``write_pointer + k``. The head moves to the edge register
beside the channel while the channel has a credit. The credit counter starts at
``WINDOW_DEPTH``, loses one for each access sent and gains ``credit_return`` each cycle.

Stop rule
---------

The top raises ``stop`` from a flop. It is set at an edge when, after that cycle's writes
and pop, any FIFO holds more than four accesses, that is, has room for fewer than four.
While ``stop`` is high the crossbar writes nothing and the swizzler's output register
holds. So at most one cycle of writes, at most four accesses into one FIFO, can follow a
room check, and the FIFO has room for them. Four free entries are enough because the check
sees the count after the current cycle's writes.

The cost shows in the hotspot case, where every access of every cycle goes to one channel.
The FIFO count then runs 4, 7, 6, 5, 4: one cycle of four writes and three stopped cycles,
while the channel pops one access every cycle. The channel still issues one address a
cycle, and the intake takes 0.5 quads a cycle, which is the rate stated in the interface
specification.

Ring crossing and ring node
---------------------------

The register ring enters on ``ring_in`` in the ``ring_clk`` domain and crosses into
``clk`` through a four-entry asynchronous FIFO with Gray pointers. It leaves through a
second four-entry FIFO back into ``ring_clk``. The pointer synchronizers use the common
synchronizer wrapper. The core-clock ring runs top, channel 0, 1, 2, 3, swizzler and back
to the top, on each partition's ``cfg_in`` and ``cfg_out`` ports. Every
node has an input and an output register stage and forwards a packet within four cycles
when the next hop is ready. The top's node holds the CREDITS register.

Channel
=======

The channel is where the ordering and the throughput of the block are decided. Its parts
are the input register, the window with its dependency and age matrices, the metadata
cache, the picker with the open-row table, the in-flight table, the payload SRAM, the W
queue, the read return and the register node.

Window
------

The window holds ``WINDOW_DEPTH`` entries. Every credited access is inserted at edge 8,
the cycle after it arrives, and is marked unresolved. The window never refuses an access,
because the top only sends against credits. An entry keeps in flops everything that is
compared every cycle or needed at issue: its address, op, request ID, plane, coverage,
surface, in-flight bucket, tile state, age and flags (see *Main sizes and margins*). Its data sits in the payload SRAM at the
row of its entry index.

Dependency rule
---------------

At insert, the new access's tile address is compared with every valid entry, and the
result is kept as the new entry's row of the dependency matrix. Two accesses conflict when
they are in the same plane and the same tile and at least one of them is a WRITE or a
CLEAR. We compare at tile granularity for every pair that involves a write, because
whether a write expands its tile is known only after resolve, and an expansion covers the
whole tile. A dependency bit clears when the older entry is picked, or, for a CLEAR, when
it resolves. An entry with any dependency bit set cannot be picked. From the pick on, the
in-flight table keeps the order (see below).

Metadata cache and tile state
-----------------------------

The metadata cache holds the two-bit state of each tile, per plane, in 64-byte lines. It
has two ways, each one 256x64 single-port macro: a word holds 32 tile states, a line is
eight words, and each way holds 32 lines. The tags of all 64 lines live in flops. They
are compared at the input register (edge 7), and only the hit way's macro is read at edge 8.

A state change (an expansion, or a WRITE or CLEAR that changes the state) is written into a
pending-state overlay of eight words in flops. Every later lookup merges the overlay into
the word it reads, with a bypass from the entry that resolves in the same cycle. The
overlay drains into the macro in cycles when lookups leave that way idle, and takes the way
ahead of lookups when fewer than two overlay words are free. Lookups of one set, and
therefore of one line, resolve in insert order, each seeing the state left by the older
ones. A lookup that cannot resolve yet waits in a queue, in insert order, and lookups of
other sets pass it, so a miss does not hold up hits. Only the queue's head replays. The miss
table allocates at most one entry every two cycles.

The wait queue keeps its two oldest records in registers (head and next) and the rest in a
flop store of ``WINDOW_DEPTH`` - 1 records (31). Push and pop are decided late in the cycle,
so the queue registers them and follows them with its pointers, count and registers one
cycle later. In the cycle after a pop, the next register serves as the head (a select on
the registered pop), and at the end of that cycle it moves into the head register while the
store refills the next one. The store fills the head register directly only when the head is
empty, or leaves with the next register empty, and otherwise fills the next register, so
records always leave in insert order. The queue therefore releases one lookup every cycle.
Lookups waiting on one fill resolve at up to one a cycle after the install, and a stream of
one lookup a cycle through a set with lookups queued keeps full rate, with the queue at a
constant occupancy that falls only when the stream pauses. The store and the two registers
give ``WINDOW_DEPTH`` + 1 places (33): one for every entry of the window, and the register of
a head popped in the last cycle, which is freed one cycle late. The queue never holds more
lookups than the window has entries, so no push finds it full.

A new lookup of a set with nothing queued takes the tag compare ahead of the queue head.
If the head went first and failed again, the new lookup would be queued behind it, and a
hit would then wait for an unrelated fill. The head goes first anyway once it has given
way for 63 cycles in a row, so a steady stream of new lookups cannot hold it for ever.
A head that has just entered an empty queue was tried as a new lookup the cycle before.
It neither replays nor counts toward the 63 cycles until a cycle brings no new lookup, or
until an event that can change its outcome: for a lookup that missed, an allocation, the
last word of a victim read or of an install, or a freed miss-table entry, and for a hit,
a pending overlay word or a change in the ways taken ahead of lookups. A read that misses
with a clean victim, while the miss table has no other work, therefore lets every hit
pass until its fill is installed, however long the stream of hits.

The miss table's macro work (a victim's overlay drain, its write-back read and a fill
install) uses a way only in cycles when no resolving lookup reads it. For example, a read
that misses in set 20 and evicts a dirty line of way 0 does not stop later hits to way 0
in sets 0 to 7. They resolve at one a cycle while the write-back read waits. Miss-table
work that has been refused its way for 63 cycles in a row takes it ahead of lookups for
one cycle, so a fill is delayed but never starved.

A lookup that misses waits in the window, unresolved, while the miss table fetches the
line. The miss table has four entries, one for each outstanding fill and for each
write-back that waits for its B. A miss on a line with a fill already outstanding merges
onto it. When the fill returns, the entries waiting on it resolve one at a time, oldest
first, and later hits on that line wait until they have resolved. A fill of a line waits
for the B of a write-back of the same line. When all four entries are in use, only lookups
that miss wait; hits carry on, and the window keeps taking credited accesses.

The victim is an invalid way if the set has one, else the least recently used way (one
bit per set). Whether it is dirty is read one cycle after the miss, once any lookup of its
line ahead of the miss has marked its change (see *Protocol models*). A dirty line chosen
as a victim has its overlay words drained into the macro before its write-back reads the
line. No new state change for that line is accepted until it is replaced, because its tag
is invalid from the allocation on and the missing lookup keeps its set queued. A lookup of
the victim line itself therefore waits in the queue behind the miss and never reads the
line while it is being written back. Its write-back then reads the macro. The flush command of the register node
writes back every dirty line and invalidates the cache (interface specification,
*Registers*).

A fill is installed as it comes back, whatever its ``rresp``, so that the lookups waiting on
it can resolve. The metadata unit also flags every fill beat whose
``rresp`` is not OKAY, and the register node holds the flag as FILL_ERROR, bit 1 of
META_CONTROL. A ring write with bit 1 set clears it, and so does the core reset. A flag in
the same cycle as the clearing write takes precedence, so no error is lost. The bit says
only that some fill of the channel failed, not which line. The integration notes (*Metadata
fill errors*) give the driver's recovery.

Picker and open-row table
-------------------------

The picker grants one entry a cycle among entries that are valid, resolved, free of
dependencies and not held by the in-flight table. Among those it prefers entries that hit
the open row of their bank, and then the oldest by the age matrix. An entry older than the
age limit overrides the row preference: while any eligible entry is old, the picker takes
the oldest eligible entry. A stream of row hits therefore cannot starve a closed-row entry. An
entry is old between 65 and 96 cycles after its insert, and once old it waits at most for
the older eligible entries. Selection and age update happen in the same cycle, and the
picker's outputs are the AW and AR registers.

The open-row table holds, for each of the 16 banks, the row of the last access picked to
that bank. Each entry's row-hit bit is refreshed one cycle after the pick that opens a
row, because grant, row select, broadcast and compare do not fit one cycle together.
A stale row-hit bit costs only a less good choice for one cycle.

Picked writes queue their payload rows in AW order for the W channel. The picker holds
writes while the W queue is full. A metadata fill or write-back goes out after the up to
two quad addresses already in the port's address queue and before any quad access not yet
picked.

In-flight table
---------------

A read entry is released when it is picked into the AR queue, and a write entry when the
payload row of its last W beat has been read,
so the window depth does not limit the memory round trip. AXI orders neither reads against
writes nor transactions with different IDs. The channel therefore counts issued accesses
that are still outstanding in an in-flight table, indexed by a hash of the tile address. A read
waits while its bucket has outstanding writes, and a write while its bucket has
outstanding reads. Every access is counted by its tile address, and an expansion protects
its whole tile. Quad writes and expansions share AWID 0, which keeps writes to one tile in
order in the fabric without waiting for each other.

Two tiles that share a bucket cost only issue slots. To keep such a false match from
starving an entry, the oldest entry held by the in-flight table past the age limit holds
back younger accesses of the blocking kind to its bucket until it issues.

Payload and W channel
---------------------

The payload memory is two 128x64 1R1W macros side by side, 128 rows of 128 bits. An entry's
quad data is written at insert (edge 8) and read when the W queue reaches its write. The
W register builds each beat: the covered pixels at their byte lanes for a quad write, or
the tile image of an expansion from the quad and the surface's clear value. W beats follow the
AW order, and an expansion holds the W channel for its eight (depth) or two (stencil)
beats.

The AR, AW and W queues that face the AXI ports are rings of slots. A push writes the slot
at the write pointer, and the port's ready moves only the one-hot read pointer and the
count, so a ready input drives a few flops and not the load selects of every slot (at 289
bits and three slots, the W queue's would be 867). The head is the slot at the read pointer.
While a queue is empty the read pointer stays on the slot last taken, so W holds its last
beat, and the ``wlast`` bit of every W slot clears on reset.

Read return and credits
-----------------------

R beats form ``rsp`` directly from RID and RDATA, and reads need no table. Clear answers
(reads of clear tiles) wait in a short queue and use the ``rsp`` port in cycles without R
data. The picker holds clear-answer reads while that queue is full. ``bready`` and
``rready`` stay high, and the memory side does not wait on the channel.

``credit_return`` counts the entries released in a cycle: a read (or clear answer) at its
pick, a write at the payload read of its last W beat, and a CLEAR at resolve. At most three
entries are released in one cycle.

Rates
=====

The rates for each kind of traffic are listed in the interface specification, section
*Throughput*. They follow from three limits: each channel takes one access a cycle from its
FIFO, issues one address a cycle, and sends one W beat a cycle. All quads of a tile go to
one channel, and a stream inside one tile reaches only one quad a cycle. Two quads a cycle
need traffic that spreads across the channels, which the swizzle masks are there to give.

Clocking
========

============  ============  ==============================  ==============  ============================================
Clock         Port          Mode ``func``                   Mode ``shift``  Domain
============  ============  ==============================  ==============  ============================================
``clk``       ``clk``       833.3 ps                        10 ns           Everything but the ring side of the crossing
``ring_clk``  ``ring_clk``  10 ns, asynchronous to ``clk``  10 ns           Ring ports and the ring side of the crossing
============  ============  ==============================  ==============  ============================================

The two clocks meet only in the ring crossing and the reset synchronizers. In mode
``shift``, ``scan_en`` is 1 by case analysis and both clocks run at 100 MHz.

Each partition builds its own clock tree from a clock pin on its side facing the top's
strip. The top's tree runs from ``clk`` down the strip to the partitions' clock pins and the
top's own flops, and allows for the insertion delay that each partition's timing view
gives. SRAM clock pins join the register tree rather than a separate macro tree, and the
macros are clocked with the flops around them.

Resets
======

``rst_n`` resets the core domain and is also ARESETn of the four AXI ports, and the fabric
resets with the block. ``ring_rst_n`` resets the ring domain. Both are asynchronous inputs.
ASAP7 scan flops have no asynchronous reset. All flops use a synchronous reset, and only
control flops take one.

Core domain
-----------

``rst_n`` passes a two-flop synchronizer in ``clk`` and then a flop that fans out to one
flop for each partition, which drives that partition's ``rst_sync_n``. Both edges of the
reset are delayed alike, by four ``clk`` cycles, and all partitions leave reset in the
same cycle.

The AXI valids cannot wait for that, because the protocol asks a master to hold them low
whenever ARESETn is low. Each channel therefore also takes ``rst_n`` itself, on a pin
beside ``rst_sync_n``, and ANDs it with the valid of each of its AR, AW and W queues. The
queues' own handshakes use the ungated valid, so a ready seen while ``rst_n`` is low can
still pop an entry, which the synchronous reset then clears. When ``rst_n`` rises the
valid flops are already clear and ``rst_sync_n`` holds them clear for four or five more
cycles, so the gated valids cannot glitch. The constraints bound the path from the top's
``rst_n`` pin to the twelve valid ports to 400 ps (a maximum delay of 420 + 25 + 400 = 845 ps
against the ports' output budget and setup uncertainty), of which 200 ps inside a channel from
its ``rst_n`` pin.
The valids are therefore low at every rising ``clk`` edge at which ``rst_n`` has been low
for at least 0.4 ns. The raw reset has no hold requirement, because its rise finds the
valid flops already clear.

The ring crossing
-----------------

Each side of the crossing has two states besides running: idle, in which its port is
inactive and its FIFO pointers hold, and clear, in which the pointers are zeroed. A side
goes idle as soon as it sees either reset through its own synchronizers. The pointers are
cleared only inside a four-phase handshake that the core side runs. It raises its request
once the ring side's acknowledge is low, the ring side clears and acknowledges, and the
core side then clears and drops the request. Neither side therefore clears its pointers
while the other still runs, and a reset of either domain, however short, passes through
both sides. The ring side answers the request only once its own reset has ended, so the
core side stays idle while ``ring_rst_n`` is held.

The core side also stays idle for at least 31 ``clk`` cycles after it sees the reset end,
and leaves idle only once both the handshake and those cycles are over. While idle it
takes and drops every packet that comes back from the partitions. Every node forwards a
packet within four cycles when the next hop is ready, so the five partition nodes empty
well inside those 31 cycles, and no response to a request from before the reset leaves
``ring_out`` after it. The core side leaves idle first and the ring side three or four
``ring_clk`` cycles later.

What each reset does
--------------------

=============  ===================================================================================================================================================  ===================================================================
Part           ``rst_n`` alone                                                                                                                                      ``ring_rst_n`` alone
=============  ===================================================================================================================================================  ===================================================================
Core domain    Every control flop resets: the window and FIFOs empty, credits return to ``WINDOW_DEPTH``, the metadata cache is invalidated (dirty lines are lost)  Not affected
Ring crossing  Both sides reset, packets dropped                                                                                                                    Both sides reset, packets in the crossing and in every node dropped
Registers      Reset to zero                                                                                                                                        Keep their values
Quad traffic   Lost, and the AXI fabric resets with it                                                                                                              Not affected
=============  ===================================================================================================================================================  ===================================================================

Minimum length
--------------

The handshake carries a reset to the other side whatever its length, as long as the
synchronizer of its own domain catches it. That needs two periods of the catching clock
whatever the phase, and one more in case the first stage goes metastable. For
``ring_rst_n`` that is three ``ring_clk`` periods. ``rst_n`` would need only three ``clk``
periods for the same reason, but we ask for the same 30 ns, because ``rst_n`` is also
ARESETn of the AXI ports and one figure for both resets is simpler to meet.

At power-up the state of the crossing is unknown, and the handshake has to run once
inside the reset: three ``ring_clk`` edges for the ring synchronizer, one to clear, one to
acknowledge, under one for the core side to raise its request, and three for the request
to reach the ring side. Both resets must therefore be low together for eight ``ring_clk``
periods at power-up. A shorter power-up reset leaves the crossing's control flops unknown
in a four-state simulation, and the handshake then finishes after the reset, with the
ring ports idle until it does.

=======================  =================================================
Reset                    Minimum low time
=======================  =================================================
``rst_n`` alone          3 ``ring_clk`` periods, 30 ns (36 ``clk`` cycles)
``ring_rst_n`` alone     3 ``ring_clk`` periods, 30 ns
Power-up, both together  8 ``ring_clk`` periods, 80 ns
=======================  =================================================

Apart from power-up, the two resets may overlap in any order and follow each other with
any gap.

Entry and exit
--------------

A reset reaches the ports a few cycles after its input falls, because it passes the
synchronizers first. The AXI valids are the exception (see *Core domain*). The other core
ports stop within five ``clk`` cycles of ``rst_n`` falling. The ring ports can still
complete transfers for up to three ``ring_clk`` cycles plus four ``clk`` cycles (33.3 ns)
after either reset falls. A packet accepted on ``ring_in`` in that time is
lost, and a response already in the crossing may still leave on ``ring_out``. After that,
nothing from before the reset leaves.

After ``rst_n`` rises, the partitions leave reset four or five ``clk`` cycles later and
``dt_reqL_ready`` can rise one cycle after that, within six cycles in all. The first
request accepted is served normally. The core side of the crossing runs again at least 31
``clk`` cycles after it sees the reset end, and the ring side three or four ``ring_clk``
cycles after that. After ``ring_rst_n`` rises, ``ring_in_ready`` rises within nine
``ring_clk`` cycles. A testbench waits for ``ring_in_ready`` rather than a fixed time.

Scan and clock gating
=====================

Full scan uses ASAP7 scan flops. They are swapped in after the floorplan and stitched by
location after a first global placement. Once the clock tree is built, each chain keeps its
flops and its first and last flop, and its interior is ordered again by the tree: the leaves
under one clock buffer two levels up are visited together, and within them the leaves of one
parent buffer. A hop between two leaves whose clock paths split three or more buffers above
the flops gets the OCV derate on the unshared part of both paths and needs a hold buffer.
Ordering by leaf alone left 143 such buffers in a routed channel, and this order about 50, for
about a quarter more scan wire. Chains stay inside one level and one clock domain, and no chain ends on a
synchronizer's first stage. The ASAP7 scan flop has only an inverted output. Data along a
chain therefore alternates in polarity, which the shift simulation and the hand-off chain
list account for.

No chain holds more than 1,024 flops, so one scan load takes at most 10.24 us at 100 MHz.
Each level splits a clock domain's flops into chains of equal length (they differ by one flop
at most), and each chain is a compact region of the level whose ends lie near its scan pins.
The chain count of a level follows from its registers at the frozen RTL:

==================  ============  ===========  ======  ==============  ===========  =============
Level               Clock domain  Scan flops   Chains  Longest chain   Load time    Top bus bits
==================  ============  ===========  ======  ==============  ===========  =============
Top                 ``clk``       8,938        9       994             9.94 us      0 to 8
Top                 ``ring_clk``  226          1       226             2.26 us      9
Swizzler            ``clk``       6,998        7       1,000           10.00 us     10 to 16
Channel (each)      ``clk``       16,735       17      985             9.85 us      17 + 17 *c* to 33 + 17 *c*
==================  ============  ===========  ======  ==============  ===========  =============

The top has 85 chains, each on a port pair of its own, and joins no chain to another, since
that would lengthen it. Channel *c*'s chain *k* is bit 17 + 17 *c* + *k* of the top's
``scan_in`` and ``scan_out``. A partition's scan pins lie on its edge that faces the top's
strip (west for a channel, east for the swizzler), at the height of the chain that each pin
serves, and the top's scan ports lie on the south edge. The whole chip loads in 10.00 us,
the swizzler's chains being the longest. The chain count is fixed by the RTL (package
``esinor_pkg``), so a netlist change that adds registers beyond 1,024 flops a chain stops the
stitch rather than lengthening a chain.

Clock gates are the ASAP7 integrated clock gate behind a wrapper with an enable and a test
enable. The test enable of each gate is ``scan_en``, which keeps the gated registers shifting in
mode ``shift``. ``scan_en`` is distributed by a buffer tree. ``test_mode`` is held at 1
throughout scan test. No logic reads it yet, and it is kept as a port so that test-only
behaviour can be added without changing the interface. The scan ports are declared in the
RTL of every level and tied off until stitching.

``make handoff`` writes a chain list for each level, traced from the routed database: each
chain's ports, clock, length, and its flops in shift order with the polarity at each.

Spare cells
===========

Every level holds groups of spare cells, so that a functional fix after tape-out can be made
by a metal-only change. A group is two NAND2x1, two NOR2x1, two INVx1, one XOR2x1, one AO22x1,
one AOI22x1 and one SDFHx1. The kit has no two-input multiplexer, so a multiplexer is built
from the AO22x1 and one of the inverters. The xp cells stay barred as elsewhere in the flow,
because their M1 pins are crowded and a metal-only change must reach every pin.

The core of a level is divided evenly into tiles of at most 30 by 30 um, and each tile that
holds at least 30 um\ :sup:`2` of free rows holds one group, as near its centre as the rows
allow. A new gate is therefore never more than about 30 um from a spare of each kind.
Groups are placed with the floorplan, before global placement, and fixed. Each group has its
own tie cells, which tie every input, so that a metal-only change can take any input over by
cutting it from its tie. Outputs are open. The spare flop has its clock pin tied low and is
on no chain. Every cell of a group, its ties included, is named ``spare_``, followed by the
tile's column and row (``spare_x3y1_nand2_0``).

A group fills two abutting rows, 4.97 um of each, with one TIELOx1 and one TIEHIx1 in the
middle of its line, so both constants lie next to the gates for a change. The cells are LVT, like
most of the logic that a change would patch. RVT is 20 to 25% slower, and SLVT leaks six to ten
times more and counts against the SLVT share, for cells that stay idle until they are used. The
cells are fixed, and the gates, ties and tie nets are kept from repair, so no stage of the
layout resizes, buffers or moves them. The flop is left free for the clock tree builder, which
stops on a kept flop, and its tied clock pin keeps it out of the tree.

========  ===============================  ======  =====  =============
Level     Tiles                            Groups  Cells  Area
========  ===============================  ======  =====  =============
Channel   7 x 4 of 29.75 x 24.84 um        28      336    37.6 um\ :sup:`2`
Swizzler  1 x 8 of 27.65 x 27.54 um        8       96     10.7 um\ :sup:`2`
Top       10 x 15 of 27.65 x 29.66 um      52      624    69.8 um\ :sup:`2`
Chip      with four channels               172     2,064  231 um\ :sup:`2`
========  ===============================  ======  =====  =============

At the top, 98 tiles lie over the partitions and plain channels and hold no rows. The rows in
the edge gaps beside the partitions are kept for the port buffers and hold no groups, so a
change there takes its spares from the strip beside the gap.

No spare cell is in use. A metal-only change takes the cells of the nearest groups, stitches a
spare flop into a chain between two flops of its clock leaf, and lists every cell that it takes
over, with its new function, for the chain, floorplan and cell-count checks.

The sign-off command's structure check reads no spare cell as unread or constant logic, since
a spare has no output in use, so the sign-off configuration lists none. Its comparisons of the
final netlist with the synthesized one and with the RTL pass at every level with the spares in
place, and the project's equivalence check proves each level's final netlist equal to its RTL.

Floorplan
=========

The die is a tall rectangle of 1.6:1, about 256 by 410 um in the plan and 276.48 by
444.96 um at RTL freeze (see *Outline at RTL freeze*). The data flow runs west to
east: intake pins on the west edge, the swizzler behind them, the top's strip with the
crossbar, and the four channels stacked along the east edge with their AXI ports.

.. code-block:: text

             north: ring ports, clocks, resets
       +-------+--------+-----------------------------+----+
       |  top  |  top   |  channel 0                  |    |
       +-------+ strip  +-----------------------------+    |
       |       | 32 um  |  channel 1                  |    |
  west |  swz  |        +-----------------------------+    | east
  dt_  |       | cross- |  channel 2                  |    | axi0..3
  req  |       | bar    +-----------------------------+    | rsp0..3
       +-------+        |  channel 3                  |    |
       |  top  |        |                             |    |
       +-------+--------+-----------------------------+----+
             south: scan

The sketch is not to scale. The lines between the channels are the 8 um plain channels,
and the column on the east is the 4 um left to the die edge.

Partition sizes
---------------

A partition's core area is the standard-cell area of its scan netlist plus its macros,
divided by the start utilization. The outline keeps the aspect of the plan (190:94 for a
channel, 30:240 for the swizzler), with its height on the 4.32 um grid of rows and M4
tracks. A channel is at least 94 um tall, which fits both metadata macros (42 um each)
and 10 um between them. Synthesis maps registers to plain flops (DFFHQNx1,
0.2916 um\ :sup:`2`), and the scan swap later turns each into SDFHx1
(0.3645 um\ :sup:`2`), so we add 0.073 um\ :sup:`2` for every register of the synthesized
netlist. The macros are two metadata macros (fakeram_256x64, 16.72 x 42.0 um) and two
payload macros (fakeregfile_128x64, 8.36 x 33.6 um), 1,966 um\ :sup:`2` per channel.

The plan column uses the planned counts, with an average of 0.082 um\ :sup:`2` for a
cell other than a flop (two-input gates are 0.058, AO and XOR cells 0.131). The floorplan
column is the channel and swizzler as floorplanned from their scan netlists at 32
entries, after the first synthesis set ``WINDOW_DEPTH`` (run record *First synthesis of
every level*). The last column estimates the channel at 64 entries from that run's count,
adding the scan swap to its synthesized area.

==============================================  ===================  =====================  ====================================
Item                                            Plan, 64 entries     Floorplan, 32 entries  Estimate, 64 entries
==============================================  ===================  =====================  ====================================
Channel cells (registers)                       56,000 (16,000)      57,514 (16,587)        95,631 (25,490)
Channel cell area of the scan netlist           9,112 um\ :sup:`2`   10,830 um\ :sup:`2`    16,866 + 1,858 = 18,724 um\ :sup:`2`
Channel core area at 62%                        17,868 um\ :sup:`2`  20,639 um\ :sup:`2`    33,372 um\ :sup:`2`
Channel outline                                 188.4 x 95.0 um      202.2 x 103.7 um       257.9 x 129.6 um
Swizzler cells (registers)                      45,000 (7,300)       21,057 (6,998)         as at 32 entries
Swizzler cell area of the scan netlist          5,752 um\ :sup:`2`   4,158 um\ :sup:`2`
Swizzler core area at 68%                       8,459 um\ :sup:`2`   6,115 um\ :sup:`2`
Swizzler outline                                32.4 x 263.5 um      27.6 x 220.3 um
Channel stack, 4 channels and 3 plain channels  404.2 um             438.7 um               542.4 um
Die                                             260.9 x 419.0 um     281.7 x 453.6 um       345.6 x 553.0 um
==============================================  ===================  =====================  ====================================

The planned swizzler flops are the intake skid buffers and registers (900), the
descriptor table (16 x 179 = 2,864), the descriptor and address stages (2,400), the
output register (956) and the ring node and counter (about 200). The swizzler came out at
less than half of its planned cells, and the channel at 64 entries 70% over its plan.

Until the outlines were frozen, each was snapped to the row and track grids. The width
was rounded to the nearer 0.432 um line, and of the two 4.32 um height steps around the
exact height the one nearer the planned aspect was taken, so the start utilization landed
within a few tenths of its target either way. The first placed channel started at 62.0%
(202.2 x 103.7 um on the netlist of 58,836 cells) and the swizzler at 67.9% (27.6 x
220.3 um on 21,057 cells).

Die
---

The height follows from the channel stack: four channels and three plain channels of
8 um, plus at least 5 um at the north and south edges. The width is that height divided
by 1.6, unless the row across the die is wider: 4 um at the west edge, the swizzler, at
least 32 um of top strip, a channel and 4 um at the east edge for the AXI and ``rsp``
wires. The width is then rounded up to the 1.728 um grid, and the height, 1.6 times the
width, up to the 4.32 um grid of rows.

In the plan the row set the width (260.8 um against 414.2 / 1.6 = 258.9 um). With the
outlines at RTL freeze the row sets it again:

=================================================  ======================================================
Item                                               Size
=================================================  ======================================================
Channel stack                                      4 x 99.360 + 3 x 8 = 421.440 um
Width that the stack needs                         (421.440 + 10) / 1.6 = 269.650 um
Row across the die                                 4 + 27.648 + 32 + 208.224 + 4 = 275.872 um
Die width, rounded up to 1.728 um                  160 x 1.728 = 276.480 um
Die height, 1.6 x 276.480 rounded up to 4.32 um    103 x 4.320 = 444.960 um (1.61:1)
Top strip                                          276.480 - 4 - 27.648 - 208.224 - 4 = 32.608 um
North and south of the stack                       (444.960 - 421.440) / 2 = 11.760 um each
=================================================  ======================================================

The top's floorplan prints the strip width from the outlines of the partitions' abstracts.
The stack sits at mid-height, and the partition origins are snapped to the 0.192 um grid
of the M4 to M7 tracks.

Outline at RTL freeze
---------------------

The RTL is frozen, and with it the outline that the start utilizations give on the frozen
netlists. The channel's netlist has 56,770 cells (16,673 registers), the swizzler's
21,057 and the top's 38,520 (five of them the partition instances). The outlines are now
fixed numbers in each level's layout settings rather than sized from each synthesis, and
the floorplan check fails where a drawn outline differs from them.

=================  =====================  ========================  =======================
Level              Outline                Area                      Start utilization
=================  =====================  ========================  =======================
Die (top)          276.480 x 444.960 um   123,022.5 um\ :sup:`2`    set by the row (see *Die*)
Channel            208.224 x 99.360 um    20,689.1 um\ :sup:`2`     62%
Swizzler           27.648 x 220.320 um    6,091.4 um\ :sup:`2`      68%
=================  =====================  ========================  =======================

The die is smaller than the first floorplan's 281.7 by 453.6 um because the channel's AXI
queues became rings (see *Payload and W channel*), which took 744 cells out of each channel.

The plain channels are 8 um wide, within the 10 um limit (7.9 to 8.1 um once the
partitions sit on the 0.192 um grid of the M4 to M7 tracks). They carry the ring hop from
one channel's ``cfg_out`` (south edge) to the next one's ``cfg_in`` (north edge) and the
top's M7 power straps.

The top's own logic fills the strip east of the swizzler over the full height, and the
space north and south of the swizzler. At RTL freeze that is about 20,700 um\ :sup:`2`
(32.608 by 444.960 um of strip and 27.648 by 224.640 um beside the swizzler). The first
synthesis of the top gave 38,542 cells and 9,157 registers, 6,312 um\ :sup:`2` with scan
flops, so its cells use about a third of that area. The credit FIFOs
(4 x 8 x 237 = 7,584 flops) are most of its registers. The strip is wider than its cells
need because it also carries the four 237-bit buses from the crossbar at mid-height to the
edge registers beside each channel.

Placement inside the partitions
-------------------------------

In a channel, accesses enter on the west edge, the window sits in the middle, and the AXI
and ``rsp`` pins fill the east edge on M4 and M6. The two metadata macros stand near the
insert logic on the west side and the two payload macros near the east edge. Each macro is
flush with a partition edge, upright (N or FN), with its pins facing the logic that reads
it. Channel pins are on the west edge for accesses, credits, the clock and both resets
(``rst_sync_n`` and ``rst_n``), on the north edge for ``cfg_in`` and on the south edge for
``cfg_out``. The ring thus runs straight down the stack. The swizzler's intake pins face
the west edge, its plane outputs face the strip, ``cfg_in`` is at its south end and
``cfg_out`` at its north end.

Partitions route signals on M1 to M6. The top routes on M1 to M7 in its own area and on M7
only over the partitions. M8 and M9 carry power alone.

.. figure:: images/esinor_channel_placed.png
   :width: 90%

   The channel partition after placement at 32 entries, north up. The two metadata
   macros stand on the west side, flush with the north and south edges, and the two
   payload macros at the east edge.

Power grid and IR drop
======================

A partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The top joins
them with M7 straps and carries a mesh on M8 and M9, which takes the supply from the bump
array. Each rail's bumps stand on a 50 um grid and land on 16 um pads (integration notes,
section *Power*).

=====  ==========  ========  ==============  ====================================================
Layer  Direction   Width     Pitch per rail  Joined to
=====  ==========  ========  ==============  ====================================================
M7     vertical    0.544 um  10.88 um        every partition M6 pin strap that it crosses, and M8
M8     horizontal  2.0 um    8 um            M7 and M9 at every crossing
M9     vertical    2.0 um    8 um            M8, and the bump pads above it
=====  ==========  ========  ==============  ====================================================

The kit gives M8 and M9 the sheet resistance of M7 (about 0.4 ohm a square), so they are
not the low-resistance layers that their names suggest. At 250 mW each VSS bump carries
about 7.4 mA (357 mA over 48 bumps), and that current has to spread from the straps under
its pad. With 1.6 um straps at a 16 um pitch a pad met one strap of its rail, and all of a
bump's current left through one M8 crossing. We therefore use the widest strap that M8
allows, 2.0 um, at an 8 um pitch, so that every pad lands on two straps of its rail and
every strap meets an M8 strap of its rail every 8 um. M8 and M9 stay power only, so their
density costs no routing.

The static drop at a cell inside a partition is the drop of the top grid down to the
partition's M6 pins plus the drop inside the partition. The 3% limit is therefore shared
out between the levels: 2.0% for the top and 1.0% for each partition. For IR analysis each 1R1W payload
macro counts 3 mW and each 256x64 metadata macro 4 mW, which is 14 mW for a channel's four
macros and 56 mW for the block.

Timing budgets
==============

======================================================  =========================================
Item                                                    Value
======================================================  =========================================
``clk`` period, mode ``func``                           833.3 ps
``ring_clk`` period, and both clocks in mode ``shift``  10 ns
Setup uncertainty                                       25 ps
Hold uncertainty                                        8 ps
Derate on cells and nets                                5% early and late
Derate on the SRAM macros                               10%, because their views are typical only
Intake ports ``dt_req*``                                330 ps input and output delay
AXI and ``rsp`` ports                                   420 ps input and output delay
Ring ports                                              4 ns input and output delay
======================================================  =========================================

Setup and hold are signed off at SS (0.63 V, 100 C) and hold also at FF, with extracted
parasitics. At an intake input, 833.3 - 330 - 25 = 478 ps are left for the input buffer,
the wire to the skid flop and its setup. At an AXI output, 833.3 - 420 - 25 = 388 ps are
left from the clock edge to the pin. Both ports therefore go straight to or from a flop.
An SRAM read leaves 833.3 - 25 - 240 (218 ps and its derate) = 568 ps for the logic and the
setup after it.

Channel constraint set
----------------------

One constraint set per mode signs off all four channel instances. Each port's budget is
taken from the worst instance context, not the nearest. For every port group we work out
the external delay that each instance sees at its pin, from the clock arrival at the
top-side flop, that flop's clock-to-output and the wire and buffers to the pin, and use the
largest of the four:

- ``req_*`` and ``credit_return`` reach the edge register and credit counter beside each
  channel. The four contexts are alike, and the budget is that of the farthest pin of the
  west edge.
- ``axi_*`` and ``rsp_*`` go straight to the top's east-edge ports, so the channel's budget
  is the top's 420 ps plus the top's buffer and the 4 um of wire to the die edge.
- ``cfg_out`` of channel 3 runs to the swizzler's ``cfg_in`` at its south end, and
  ``cfg_in`` of channel 0 comes from the top's ring node, and these are the worst contexts
  of the two ring ports.

The first budgets and their derivation are written in the port budget record, *Port
budgets*. They are rebudgeted once from
flat timing with extracted parasitics across both levels, and the record then gives each
port's budget before and after. The result to show is flat setup and hold passing at both
corners for every instance under that one set. The swizzler's set is made the same way
from its single context.

Hold margins of the layout
--------------------------

Hold is repaired three times in each level's layout: after the clock tree on placement
estimates, at global route on its estimates, and after detailed routing on our own
extraction. The 8 ps hold uncertainty of the constraints stands in all three, and a margin
on top of it must only cover what the next reading of the same layout can find worse. We
measured that on the channel of release 1.0 (commit 14fe5f8), with the same netlist read
three ways at the fast corner (``flow/endpoint_slack.tcl``), over the 13,222 endpoints whose
extracted hold slack is under 30 ps:

==================================  ==========  ==========  ======
Estimate less extraction            Worst       1% of ends  Median
==================================  ==========  ==========  ======
Placement (after the tree)          -7.8 ps     -3.1 ps     -0.3 ps
Global route                        -9.7 ps     -4.1 ps     -0.2 ps
==================================  ==========  ==========  ======

Flat timing of the whole chip (``flow/flat_timing.tcl`` with ``ENDPOINTS``) read every
internal endpoint of all four channel instances within 0.05 ps of the channel alone, since
the instance's whole tree moves with its clock pin. Only endpoints fed from the channel's
ports differ, by up to -12.2 ps on ``axi_rdata`` in ``u_channel3``, where the top's context
delivers the data earlier than the channel's budget. Those paths are the top's to hold, and
the top's own repair holds them against the channel's fast view. The top alone read its
worst hold 1.3 ps above flat timing (4.1 against 2.8 ps, run record *Second release
sign-off runs*). Our extraction read the channel's worst hold 0.1 ps above the sign-off's
(9.9 against 9.8 ps).

Every error of an estimate is therefore caught by the next repair, and only the last one
needs a margin. The margins are:

=======================  =============  ==============  ==========
Repair                   Channel        Swizzler        Top
=======================  =============  ==============  ==========
After the tree           -0.1 ps        -0.1 ps         -0.1 ps
At global route          -0.1 ps        -0.1 ps         -0.1 ps
On the extraction        1 ps           1 ps            3 ps
=======================  =============  ==============  ==========

A margin just under zero repairs the ends that fail and pads none that pass. With a margin
of zero or more, the repair also pads ends that meet hold narrowly, as an allowance for
coupling, which no limit asks for. The 1 ps on the partitions' extraction covers the
difference to the sign-off's extraction, and the top's 3 ps covers the 1.3 ps between the
top alone and flat timing as well. Release 1.0 used 10, 10 and 5 ps at every level, and
its channel added 1,876, 1,002 and 213 hold buffers in the three repairs.

Sizing
======

WINDOW_DEPTH
------------

``WINDOW_DEPTH`` is planned at 64 and accepted from 32 to 96. It is set after the first
synthesis so that the total comes nearest 295,000 cells, within the channel's area as well
as its cell ceiling. The first synthesis of every level gave these totals, counting four
channels, the swizzler (20,536 cells) and the top's own logic (38,542 cells):

================  =============  ===========
``WINDOW_DEPTH``  Channel cells  Total cells
================  =============  ===========
32                58,742         294,100
48                71,874         346,600
64                95,631         441,600
================  =============  ===========

``WINDOW_DEPTH`` is therefore set to 32, whose total of 294,100 cells is nearest
295,000. At 64 entries the channel would also exceed its area in the floorplan by far. The
rest of this document gives sizes at 32 entries.

Cells as routed
---------------

The 295,000 of the plan counted synthesized cells, and the layout adds its own.
``make cell-breakdown`` sorts the cells of the final databases, without fill, taps and
decap, by the step that added them. A cell counts as synthesized when the synthesized
netlist has its name, and the other kinds follow the names that the layout steps give.
The macros count as synthesized cells (four in each channel), and the partition instances
of the top do not. The layout of release 1.4 holds 326,905 cells, 11% over the plan, of which
2,064 are spare cells:

==============================================  =======  ========  ======  =================
Cells                                           Channel  Swizzler  Top     Chip (4 channels)
==============================================  =======  ========  ======  =================
Synthesized                                     58,060   20,711    22,564  275,515
Removed after synthesis                         -2,611   -158      -373    -10,975
Scan enable tree (scan_en buffers)              654      285       367     3,268
Port buffers (input, output)                    1,230    1,321     4,141   10,382
Setup repair (rebuffer, remap)                  7,642    942       3,806   35,316
Slew and length repair (load_slew, max_length)  69       7         791     1,074
Hold buffers (hold)                             1,277    1,139     62      6,309
Clock tree (clkbuf)                             636      406       241     3,191
Spare cells with their tie cells                336      96        624     2,064
Tie cells split per load                        170      11        70      761
Routed                                          67,463   24,760    32,293  326,905
==============================================  =======  ========  ======  =================

The removed cells are gates, inverters and buffers that repair remapped or took out. No
lockup latch or scan multiplexer is added, because every chain stays in one clock domain and
the scan swap keeps each flop's name. The top's port buffers are one for each of its ports,
including those that face a partition pin and stand in the edge gaps. At the top, 85 scan
ports now run from the south edge to the partitions' pins, and their length repair takes
most of the top's 791 slew and length buffers. The hold buffers are sorted by where their
chains start and end:

==========================================  =======  ========  ===  =================
Hold buffers                                Channel  Swizzler  Top  Chip (4 channels)
==========================================  =======  ========  ===  =================
Chain from an input port                    798      727       35   3,954
Chain ending on a scan input (SI)           90       41        34   435
==========================================  =======  ========  ===  =================

Release 1.1 held 319,943 cells with one chain a partition and no spares. Without its spares,
this layout holds 324,841, and release 1.2 held 321,553. The channel's hold buffers, 1,277
against 754 in release 1.2, make most of that difference, while its setup repair took 7,642
cells against 8,473 (repair follows a different course after any change upstream).

Release 1.0 held 347,969 cells. Three changes took 28,000 of them out (run record *Area
recovery*). Hold is repaired with the margins of *Hold margins of the layout*, the scan
chains are ordered by leaf of the clock tree after the tree is built, and hold repair may
use the kit's hold delay cells, which brought the hold buffers from 15,664 to 5,265. The
top is synthesized with the partitions' timing views, so the enables that come from the
partitions are timed, and the credit FIFO rows and crossbar queues get clock gates in place
of 7,776 enable multiplexers. That took the top from 36,768 to 22,563 synthesized cells.

Setup repair is now the largest addition. In a channel, 28% of its cells serve clock gate
enables, whose required time is the gate's own clock arrival, and most of the rest serve
``u_window`` and the AR and miss queues. Global placement buffers the 208 nets that
synthesis leaves to the layout (wide data and enable nets of the register queues, up to 128
loads) before any repair. The remaining distance to the plan's 295,000 lies there, and in
the 10,197 port buffers that the sign-off asks for.

Main sizes and margins
----------------------

The figures below are derived at ``WINDOW_DEPTH`` = 32 (*W*).

========================  ========================================================================================================  ==================================================================================================================================================================================================
Item                      Size                                                                                                      Reason
========================  ========================================================================================================  ==================================================================================================================================================================================================
Window entry              81 bits in flops                                                                                          Address ``P[39:2]`` 38, request ID 16, in-flight bucket 6, op 2, plane 1, coverage 4, surface 4, state 2, age 2, and six flags (allocated, valid, resolved, issued, waiting, row hit)
Window flops              81 x 32 = 2,592                                                                                           One entry per credit
Dependency matrix         *W* x *W* = 1,024                                                                                         One row per entry, one bit per older entry
Age matrix                *W* (*W* - 1) / 2 = 496                                                                                   One bit per pair of entries
Metadata tags             64 x 30 + 32 = 1,952                                                                                      Tag ``M[39:13]`` 27, valid, dirty and reserved (a way held for its fill or write-back) for 2 ways of 32 sets, and one recency bit a set
Channel registers in all  16,563 in the first synthesis, clock gates included                                                       The above plus the pipeline, in-flight table, AXI, W, ``rsp``, metadata and register flops
Payload memory            2 x 128x64 = 128 rows of 128 bits                                                                         One row per entry. 32 rows are used, and *W* could grow to 128 without another macro. One write and one read a cycle
Metadata memory           2 ways x 256 x 64 bits                                                                                    32 lines of 8 words per way, 32 tile states a word, 16,384 tile states
Metadata reach            64 lines x 64 tiles                                                                                       A line holds 256 slots, and about a quarter of them map to its channel
Pending-state overlay     8 words                                                                                                   State changes waiting for an idle macro cycle
In-flight table           64 buckets with a read and a write count each, at most 255 quad reads and 128 quad writes outstanding     Expansions count as quad writes. Six bucket bits travel in ARID. Writes share AWID 0, so a queue of write buckets in AW order tells which count each B decrements. 128 writes cover a round trip of 128 cycles at one write a cycle
Bucket hash               ``P[15:10] ^ P[21:16] ^ P[27:22] ^ P[33:28] ^ P[39:34]``, and for stencil ``P[7:6]`` into bits ``[5:4]``  Folds the whole tile address. ``P[9:8]`` is the channel and never varies, and the four stencil tiles of a 256-byte block get different buckets
Age limit                 3 ticks of 32 cycles, so an entry is old 65 to 96 cycles after insert                                     Long enough not to disturb the row preference at the issue rate, short enough to bound a closed-row wait
W queue                   8 jobs in AW order, then a 3-beat W ring queue                                                            The picker holds writes while the job queue is full. Three beats cover the beat in flight when ``wready`` falls
Clear-answer queue        4 answers                                                                                                 The picker holds clear-answer reads while it is full
Miss table                4 entries                                                                                                 Outstanding fills and write-backs waiting for B
Credit FIFO               8 entries of 237 bits per channel                                                                         Four writes a cycle plus four of room (see *Stop rule*)
Stop threshold            more than 4 accesses after a cycle's writes                                                               One cycle of four writes can follow the check
Ring crossing             4 entries each way                                                                                        Gray pointers of three bits, two of address and one of wrap
Credit counter            6 bits, read as 8                                                                                         Counts 0 to ``WINDOW_DEPTH``
========================  ========================================================================================================  ==================================================================================================================================================================================================

The credit loop decides how much window the issue rate needs. A read's credit comes back
about seven cycles after the top sent it (edges 6 to 13) and a write's about eight. At one
issue a cycle, eight of the 32 entries are therefore taken by the loop itself, and the
other 24 hold accesses among which the picker can choose open-row hits.

Protocol models
===============

The channel's ordering rules are model-checked in Murphi. The models were written alongside
the channel's RTL, not ahead of it, so the RTL was checked against their findings afterwards
(see the list below for the state of each). A
message model treats one channel as agents that exchange requests, metadata fills and
write-backs and AXI bursts, with a fabric that reorders across IDs and between reads and
writes. A pipeline model follows the channel cycle by cycle with its stages, tables,
stalls and bypasses. Both check ownership of lines, data against an in-order reference,
order, and deadlock. Their sizes, run times and what they leave out are in the *Protocol
model notes*. All three runs (``messages_two_ways``, ``messages_one_way`` and
``pipeline``) pass.

The models found the following, and each is a rule of this specification:

- Whether a victim is dirty is decided only after every lookup of its line that has
  passed the tag compare has resolved. Otherwise such a lookup can change a tile of a
  line taken as clean, and the change is lost because no write-back was planned for it.
  The first pipeline model failed on this in 13 cycles. The model meets the rule by
  choosing no victim while such a lookup is in flight, and the RTL by reading the
  victim's dirty bit one cycle after the miss, once the resolve ahead of it has marked
  its change.
- The victim's overlay words drain into the macro before its write-back reads the line,
  and the fill is installed only after that read. Otherwise the write-back carries the
  new line's states, or the old states overwrite the new line.
- A change that the resolve writes into an overlay word in the cycle the word drains is
  never lost. The model does not free such a word, and the RTL keeps it pending so that it
  drains again later.
- The overlay room counts both lookups that can be past the tag compare: a state change
  is admitted only while two overlay words are free.
- Quad writes and expansions share one AWID, because writes to one tile do not wait for
  each other in the in-flight table.

The models also confirmed the rules stated above, each of which gives a counterexample
when removed: lookups of one line resolve in insert order with only the head of the wait
queue replaying, a miss merges onto a pending fill, a fill waits for the B of a
write-back of its line, an entry depends on older conflicting entries, the in-flight
table blocks reads behind writes and writes behind reads, and a dirty victim is written
back.

Where this specification left a choice open, the pipeline model fixed it as follows. The
model's macro port serves a lookup read first, then a fill install, the victim's overlay
words, the victim's write-back read, and last an overlay drain, which may wait in idle
cycles unless the overlay is short of room. The RTL serves miss-table work that has waited
63 cycles first, then an overlay drain when fewer than two words are free, then the lookup
read, then the miss table's work (a victim's drain, its write-back read, a fill install),
and last an idle drain. The model has one set, so a lookup never meets miss-table work of
another set there, and it was not rerun for this order. The overlay is searched in the resolve cycle, which
is the bypass for the lookup right behind a change. Only the head of the wait queue
replays, at most every other cycle in the model and up to once a cycle in the RTL, which
the model does not cover.

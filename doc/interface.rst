=====================================
Esinor-DSA interface specification
=====================================

Esinor-DSA sits between the depth-test unit of a raster backend and four of the GPU's
memory channels. The depth-test unit hands it two quad requests a cycle on the west edge.
Each request becomes a depth-plane access and a stencil-plane access, which leave on the
east edge as AXI4 transactions, one master per memory channel. Read data goes back to the
depth-test unit on the ``rsp`` port of the channel that served the access, tagged with the
request's ID. A register ring on the north edge configures the block.

This document gives everything that is visible at the ports and registers: the ports of
the top and of both partition kinds, the formats, the register map, the reset values, the
rates, and the outcome wherever two requests can meet on one address or resource. The
design specification explains how the block reaches these results.

Conventions
===========

Bit fields are written ``[high:low]`` and packed least significant bit first unless a
table says otherwise. Byte addresses are 40 bits wide and wrap modulo 2^40. Memory is
little endian: byte *n* of a 256-bit AXI beat is ``data[8n+7:8n]``.

Every valid/ready interface follows the AXI rules. A transfer happens at a rising clock
edge at which both ``valid`` and ``ready`` are high. The sender never makes ``valid``
depend on ``ready`` and holds ``valid`` and the data stable until the transfer. The
intake, the AXI channels and the ring ports all work this way. The ``rsp`` port and the
credit return have no ready and take no backpressure.

Cycle counts are in cycles of ``clk`` (833.3 ps) unless they name ``ring_clk`` (10 ns).
``WINDOW_DEPTH``, the number of window entries in each channel, is 32.

Top-level ports
===============

All signal ports of ``esinor_top`` are scalars or packed vectors. The AXI, ``rsp``,
intake and scan signals are timed on ``clk``. The ring ports are timed on ``ring_clk``.

Clocks and resets
-----------------

==============  ===  =====  =====  ==============================================================================================
Name            Dir  Width  Clock  Meaning
==============  ===  =====  =====  ==============================================================================================
``clk``         in   1             Core clock, 1.2 GHz
``rst_n``       in   1      async  Core reset, active low. Also ARESETn of the four AXI ports, and holds their valids low (*Resets*)
``ring_clk``    in   1             Register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``  in   1      async  Ring reset, active low
==============  ===  =====  =====  ==============================================================================================

Intake (west edge)
------------------

Lane *L* is 0 or 1. Lane 0 carries the older request of a cycle.

=================  ===  =====  =====  ==============================================
Name               Dir  Width  Clock  Meaning
=================  ===  =====  =====  ==============================================
``dt_reqL_valid``  in   1      clk    Request valid
``dt_reqL_ready``  out  1      clk    Request accepted when high together with valid
``dt_reqL_data``   in   224    clk    Quad request (see *Intake request*)
=================  ===  =====  =====  ==============================================

AXI4 masters (east edge)
------------------------

Channel *C* is 0 to 3, from north to south. The block drives only the signals listed.
AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION and the user signals are not ports and take their
AXI4 defaults in the fabric.

================  ===  =====  =====  ==============================================================
Name              Dir  Width  Clock  Meaning
================  ===  =====  =====  ==============================================================
``axiC_awid``     out  1      clk    Write ID: 0 quad writes and expansions, 1 metadata write-backs
``axiC_awaddr``   out  40     clk    Write address
``axiC_awlen``    out  8      clk    Beats minus one
``axiC_awsize``   out  3      clk    Bytes per beat, log2
``axiC_awburst``  out  2      clk    Always INCR (1)
``axiC_awvalid``  out  1      clk
``axiC_awready``  in   1      clk
``axiC_wdata``    out  256    clk    Write data
``axiC_wstrb``    out  32     clk    Byte strobes
``axiC_wlast``    out  1      clk    Last beat of a burst
``axiC_wvalid``   out  1      clk
``axiC_wready``   in   1      clk
``axiC_bid``      in   1      clk    Write response ID
``axiC_bresp``    in   2      clk    Write response
``axiC_bvalid``   in   1      clk
``axiC_bready``   out  1      clk    High whenever the channel is out of reset
``axiC_arid``     out  27     clk    Read ID (see *ARID layout*)
``axiC_araddr``   out  40     clk    Read address
``axiC_arlen``    out  8      clk    Beats minus one
``axiC_arsize``   out  3      clk    Bytes per beat, log2
``axiC_arburst``  out  2      clk    INCR (1) for quads, WRAP (2) for metadata fills
``axiC_arvalid``  out  1      clk
``axiC_arready``  in   1      clk
``axiC_rid``      in   27     clk    Read data ID, equal to the ARID of the burst
``axiC_rdata``    in   256    clk    Read data
``axiC_rresp``    in   2      clk    Read response
``axiC_rlast``    in   1      clk    Last beat of a burst
``axiC_rvalid``   in   1      clk
``axiC_rready``   out  1      clk    High whenever the channel is out of reset
================  ===  =====  =====  ==============================================================

Read return (east edge)
-----------------------

Each channel has its own ``rsp`` port beside its AXI port. All outputs are registered.

===============  ===  =====  =====  ====================================
Name             Dir  Width  Clock  Meaning
===============  ===  =====  =====  ====================================
``rspC_valid``   out  1      clk    One read return this cycle
``rspC_id``      out  16     clk    Request ID of the quad request
``rspC_plane``   out  1      clk    0 depth, 1 stencil
``rspC_status``  out  2      clk    0 MEMORY, 1 CLEAR, 2 ERROR
``rspC_data``    out  128    clk    Quad data (see *Read return format*)
===============  ===  =====  =====  ====================================

Register ring (north edge)
--------------------------

==================  ===  =====  ========  =======================
Name                Dir  Width  Clock     Meaning
==================  ===  =====  ========  =======================
``ring_in_valid``   in   1      ring_clk  Packet into the block
``ring_in_ready``   out  1      ring_clk
``ring_in_data``    in   48     ring_clk  Ring packet
``ring_out_valid``  out  1      ring_clk  Packet out of the block
``ring_out_ready``  in   1      ring_clk
``ring_out_data``   out  48     ring_clk  Ring packet
==================  ===  =====  ========  =======================

Scan (south edge)
-----------------

=============  ===  =====  =============  ========================================
Name           Dir  Width  Clock          Meaning
=============  ===  =====  =============  ========================================
``scan_en``    in   1      clk            Shift enable, 1 in shift mode
``test_mode``  in   1                     1 during scan test, 0 in functional mode
``scan_in``    in   85     clk, ring_clk  Chain inputs
``scan_out``   out  85     clk, ring_clk  Chain outputs
=============  ===  =====  =============  ========================================

Bit *i* of ``scan_in`` and ``scan_out`` is the input and output of chain *i*. Chain 9 shifts on
``ring_clk``, every other chain on ``clk``. In shift mode both clocks run at 100 MHz. No chain
holds more than 1,024 flops. Every flop of a chain inverts, so a bit arrives at ``scan_out``
inverted once for each flop behind it, and the hand-off chain list gives the flops of each
chain in shift order with their polarity.

==============================  ========================================  ==============
Chains                          Flops                                     Length
==============================  ========================================  ==============
0 to 8                          Top level, ``clk`` domain                 993 or 994
9                               Top level, ``ring_clk`` domain            226
10 + *k*, *k* = 0 to 6          Swizzler chain *k*                        999 or 1,000
17 + 17 *c* + *k*, *k* = 0..16  Channel *c* chain *k*, *c* = 0 to 3       984 or 985
==============================  ========================================  ==============

Partition ports
===============

The partitions are hardened once each and placed five times. Neither takes a parameter
override, and a channel learns its index from the tied input ``channel_index``. Every
partition output comes straight from a flop, except ``cfg_in_ready``, which is a flop
inverted, the channel's ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``, which are
flops gated by ``rst_n``, and the channel's AR, AW and W payloads, which a one-hot read
pointer selects from the slots of their queues. ``rst_sync_n`` is the top's synchronized
core reset, active low and synchronous. The channel's ``rst_n`` is the top's ``rst_n``
itself.

Swizzler partition (``esinor_swizzler``)
-----------------------------------------

============================================================  ===============  ======  ============================================================
Name                                                          Dir              Width   Meaning
============================================================  ===============  ======  ============================================================
``clk``                                                       in               1       Core clock
``rst_sync_n``                                                in               1       Synchronous reset from the top
``dt_req0_valid``, ``dt_req1_valid``                          in               1       Intake valid, from the top ports
``dt_req0_ready``, ``dt_req1_ready``                          out              1       Intake ready, to the top ports
``dt_req0_data``, ``dt_req1_data``                            in               224     Quad requests
``stop``                                                      in               1       Stall of the whole swizzler pipeline, from a flop in the top
``plane_valid``                                               out              4       One bit per plane access
``plane_channel``                                             out              8       Target channel of access *i* in ``[2i+1:2i]``
``plane_depth_data``                                          out              464     Depth access of lane *l* in ``[232l+231:232l]``
``plane_stencil_data``                                        out              276     Stencil access of lane *l* in ``[138l+137:138l]``
``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[47:0]``     in, out, in              Ring into the node
``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[47:0]``  out, in, out             Ring out of the node
``scan_en``, ``test_mode``                                    in, in           1 each  Scan enable and test mode
``scan_in``, ``scan_out``                                     in, out          7       Each, chain *k* on bit *k*
============================================================  ===============  ======  ============================================================

Access *i* of ``plane_valid`` and ``plane_channel`` is, in intake order: 0 lane 0 depth,
1 lane 0 stencil, 2 lane 1 depth, 3 lane 1 stencil. Its fields are in the depth or stencil
word of lane *i*/2 (see *Plane access format*). While ``stop`` is high the outputs hold and
count as not sent.

Channel partition (``esinor_channel``)
---------------------------------------

============================================================  ===============  ======  ================================================
Name                                                          Dir              Width   Meaning
============================================================  ===============  ======  ================================================
``clk``                                                       in               1       Core clock
``rst_sync_n``                                                in               1       Synchronous reset from the top
``rst_n``                                                     in               1       Raw core reset, gates the three AXI valids
``channel_index``                                             in               2       Tied to the instance's channel number
``req_valid``                                                 in               1       Plane access from the top's edge register
``req_data``                                                  in               237     Plane access (see *Plane access format*)
``credit_return``                                             out              2       Window entries released this cycle, 0 to 3
``axi_*``                                                                              AXI4 master, the signals of the top's ``axiC_*``
``rsp_*``                                                                              Read return, the signals of the top's ``rspC_*``
``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[47:0]``     in, out, in              Ring into the node
``cfg_out_valid``, ``cfg_out_ready``, ``cfg_out_data[47:0]``  out, in, out             Ring out of the node
``scan_en``, ``test_mode``                                    in, in           1 each  Scan enable and test mode
``scan_in``, ``scan_out``                                     in, out          17      Each, chain *k* on bit *k*
============================================================  ===============  ======  ================================================

The top never sends ``req_valid`` without a credit, and the channel never refuses it. The
top starts with ``WINDOW_DEPTH`` credits for each channel, spends one per access sent and
gets back ``credit_return`` each cycle. The channel's ``axi_*`` and ``rsp_*`` ports reach the
top's ports of the same channel through one buffer each, with no other logic between.

Intake request
==============

A quad request is 224 bits. A quad is 2 by 2 pixels. Quad (*qx*, *qy*) covers pixels
2\ *qx* to 2\ *qx*\ +1 in x and 2\ *qy* to 2\ *qy*\ +1 in y, and pixel *i* of the quad is
``i = {y[0], x[0]}``: 0 is (0,0), 1 is (1,0), 2 is (0,1) and 3 is (1,1).

=============  ================  =============================================
Bits           Field             Meaning
=============  ================  =============================================
``[15:0]``     ``id``            Request ID, returned on ``rsp``
``[19:16]``    ``op``            0 READ, 1 WRITE, 2 CLEAR, 3 to 15 reserved
``[23:20]``    ``surface``       Surface descriptor, 0 to 15
``[39:24]``    ``quad_x``        Quad column
``[55:40]``    ``quad_y``        Quad row
``[59:56]``    ``depth_mask``    Depth coverage, bit *i* for pixel *i*
``[63:60]``    ``stencil_mask``  Stencil coverage, bit *i* for pixel *i*
``[191:64]``   ``depth``         Depth of pixel *i* in ``[64+32i+31:64+32i]``
``[223:192]``  ``stencil``       Stencil of pixel *i* in ``[192+8i+7:192+8i]``
=============  ================  =============================================

A plane is accessed only when its mask is nonzero. A READ returns the whole quad of each
accessed plane, a WRITE writes the covered pixels of each accessed plane, and a CLEAR
sets the tile of each accessed plane to the clear state. The depth-test unit applies the
stencil write mask to the stencil data before it sends it, and the block writes whole
stencil bytes.

A request with a reserved op is dropped at intake and counted in the swizzler's DROPPED
register, whatever its masks. It is counted when it leaves the swizzler's intake register,
which holds while the pipeline is stopped, so the count can come many cycles after the
accept. A request with a legal op and both masks zero is dropped
without being counted. A dropped request makes no access and gets no response.

Surfaces and addresses
======================

Surface descriptors
-------------------

The swizzler holds 16 surface descriptors, written over the register ring. A descriptor
holds these fields.

=====================  ==========  ===============================================
Field                  Bits kept   Meaning
=====================  ==========  ===============================================
``depth_base``         ``[39:8]``  Byte address of tile 0 of the depth plane
``stencil_base``       ``[39:6]``  Byte address of tile 0 of the stencil plane
``depth_meta_base``    ``[39:8]``  Byte address of the depth plane's tile states
``stencil_meta_base``  ``[39:8]``  Byte address of the stencil plane's tile states
``pitch``              ``[15:0]``  Tiles per row of the surface
``tiling``             1 bit       0 row-major tiles, 1 blocks of 4 by 4 tiles
``chan_mask``          ``[15:0]``  Channel swizzle mask
``bank_mask``          ``[15:0]``  Bank swizzle mask
=====================  ==========  ===============================================

Tile index
----------

A tile is 8 by 8 pixels, which is 4 by 4 quads. For a quad (*qx*, *qy*)::

    tile_x = qx >> 2
    tile_y = qy >> 2
    qi     = {qy[1], qx[1], qy[0], qx[0]}          quad within the tile, 0 to 15

The tile index ``t`` is 32 bits, taken modulo 2^32::

    tiling 0:  t = tile_y * pitch + tile_x
    tiling 1:  t = ((tile_y >> 2) * (pitch >> 2) + (tile_x >> 2)) * 16
                   + {tile_y[1], tile_x[1], tile_y[0], tile_x[0]}

Linear and physical address
---------------------------

The linear address ``L`` of a quad in each plane is::

    depth:    L = depth_base   + t * 256 + qi * 16
    stencil:  L = stencil_base + t * 64  + qi * 4

A depth tile holds 256 bytes, quad ``qi`` at tile offset ``qi * 16`` with pixel *i* at
``+4i`` (32 bits, little endian). A stencil tile holds 64 bytes, quad ``qi`` at
``qi * 4`` with pixel *i* at ``+i``.

The physical address ``P`` equals ``L`` except in two fields::

    P[9:8]   = L[9:8]   ^ XOR over k = 0..7 of (L[17+2k:16+2k] & chan_mask[2k+1:2k])
    P[16:13] = L[16:13] ^ XOR over k = 0..3 of (L[20+4k:17+4k] & bank_mask[4k+3:4k])

The mapping is a bijection, because ``L[32:17]`` passes unchanged and both terms can be
undone from it. The access goes to channel ``P[9:8]``. Its DRAM bank is ``P[16:13]`` and
its DRAM row ``P[39:17]``. A depth tile is 256-byte aligned and a stencil tile 64-byte
aligned, so every byte of one tile of one plane lands in one channel.

Metadata line
-------------

Each plane keeps two bits of state for every tile. The states of tiles ``t`` with equal
``t[31:8]`` form a group, and each channel keeps its own 64-byte line for each group::

    M = meta_base_p + {t[31:8], 8'b0} + {channel, 6'b0}
    tile_slot = t[7:0]

``meta_base_p`` is the plane's metadata base and ``channel`` the access's channel, so
``M[7:6]`` is the channel and no line is shared between channels. The state of slot *k*
is bits ``[2k+1:2k]`` of the 512-bit line, that is bits ``[2(k%4)+1:2(k%4)]`` of byte
``k/4``. A line is used only for the slots of tiles that map to its channel.

Example
-------

Surface 2 has ``depth_base`` 0x0040000000, ``stencil_base`` 0x0050000000,
``depth_meta_base`` 0x0060000000, ``stencil_meta_base`` 0x0060100000, ``pitch`` 64,
``tiling`` 0, ``chan_mask`` 0x0005 and ``bank_mask`` 0x0003. A request for quad
(13, 600) gives ``tile_x`` 3, ``tile_y`` 150, ``qi`` 1 and ``t`` = 150 * 64 + 3 = 9603
(0x2583).

=======  ============  ============  =======  ====  ======  ============  ====
Plane    L             P             Channel  Bank  Row     M             Slot
=======  ============  ============  =======  ====  ======  ============  ====
depth    0x0040258310  0x004025C310  3        14    0x2012  0x00600025C0  131
stencil  0x00500960C4  0x00500961C4  1        11    0x2804  0x0060102540  131
=======  ============  ============  =======  ====  ======  ============  ====

The stencil access moves from channel 0 to channel 1 because ``L[17:16]`` is 1 and
``chan_mask[1:0]`` is 1. The depth access keeps channel 3 because the two mask terms
cancel.

Plane access format
===================

Each accessed plane becomes one 237-bit plane access, which goes through the top's
crossbar and credit FIFO to the channel. This format is internal to the block but is seen
at the channel's ``req_data`` port.

=============  =============  ==============================================================================================================
Bits           Field          Meaning
=============  =============  ==============================================================================================================
``[0]``        ``plane``      0 depth, 1 stencil
``[2:1]``      ``op``         0 READ, 1 WRITE, 2 CLEAR
``[18:3]``     ``id``         Request ID
``[22:19]``    ``surface``    Surface, for the clear value
``[62:23]``    ``addr``       ``P``, 16-byte aligned for depth and 4-byte aligned for stencil
``[66:63]``    ``mask``       Coverage of this plane
``[194:67]``   ``data``       Depth pixel *i* at ``[32i+31:32i]`` of the field, or stencil pixel *i* at ``[8i+7:8i]`` with ``[127:32]`` zero
``[202:195]``  ``tile_slot``  ``t[7:0]``
``[236:203]``  ``meta_line``  ``M[39:6]``
=============  =============  ==============================================================================================================

The swizzler sends only the fields that vary. The plane bit, the address bits below the
plane's alignment (``P[3:0]`` for depth, ``P[1:0]`` for stencil) and ``data[127:32]`` of a
stencil access are fixed by the format, so they have no port on the swizzler. The crossbar
ties them when it rebuilds the 237-bit access. Both words keep the field order of the full
access.

=============  =============  ===============  =========================
Depth word     Stencil word   Field            Full access
=============  =============  ===============  =========================
``[1:0]``      ``[1:0]``      ``op``           ``[2:1]``
``[17:2]``     ``[17:2]``     ``id``           ``[18:3]``
``[21:18]``    ``[21:18]``    ``surface``      ``[22:19]``
``[57:22]``    ``[59:22]``    ``addr``         ``P[39:4]``, ``P[39:2]``
``[61:58]``    ``[63:60]``    ``mask``         ``[66:63]``
``[189:62]``   ``[95:64]``    ``data``         ``[194:67]``, ``[98:67]``
``[197:190]``  ``[103:96]``   ``tile_slot``    ``[202:195]``
``[231:198]``  ``[137:104]``  ``meta_line``    ``[236:203]``
=============  =============  ===============  =========================

For example, a stencil word with ``addr`` 0x14025871 becomes a full access with ``plane``
1 and ``P`` 0x00500961C4.

Tile states
===========

Each tile of each plane is in one of four states.

====  ==========  ====================================================================
Code  State       Memory holds
====  ==========  ====================================================================
0     expanded    The tile's data
1     clear       Nothing of use: every pixel reads as the surface's clear value
2     compressed  The tile's data, and a compressed copy kept by another unit is valid
3     reserved    Treated as compressed
====  ==========  ====================================================================

The outcome of each op in each state is fixed by this table. Every pixel keeps a defined
value in every case.

=====  ===========================================  ==================================================================  =============================================
Op     expanded                                     clear                                                               compressed or reserved
=====  ===========================================  ==================================================================  =============================================
READ   AXI read of the quad, ``rsp`` status MEMORY  ``rsp`` with the clear value, status CLEAR, no memory access        AXI read of the quad, status MEMORY
WRITE  AXI write of the quad, state stays expanded  Expansion: one burst writes the whole tile, state becomes expanded  AXI write of the quad, state becomes expanded
CLEAR  State becomes clear                          State stays clear                                                   State becomes clear
=====  ===========================================  ==================================================================  =============================================

A CLEAR makes no memory access and returns no ``rsp``. A WRITE returns no ``rsp``.

In an expansion, the covered pixels of the request's quad take the request's data and
every other byte of the tile takes the surface's clear value: the 32-bit depth clear value
in every depth pixel, or the 8-bit stencil clear value in every stencil byte. The clear
values live in each channel's registers, and an access uses those of the channel that
serves it. An access reads its surface's value after it is
picked, while its W beats or its return are formed. Software changes a clear value only
while no request to that surface is in the block, so every access uses the value written
before its request was sent.

The block never initializes tile states. Software writes a valid state for every tile of a
surface into its metadata regions before the first request to that surface.

AXI usage
=========

Transactions
------------

Each channel issues the following transactions. ``P`` is the access's physical address
and ``M`` its metadata line.

===================  =======  =========================  ===  ========  =====  ============
Access               Channel  Address                    Len  Size      Burst  ID
===================  =======  =========================  ===  ========  =====  ============
Quad read, depth     AR       ``P``                      0    4 (16 B)  INCR   ARID, kind 0
Quad read, stencil   AR       ``P``                      0    2 (4 B)   INCR   ARID, kind 0
Quad write, depth    AW, W    ``P``                      0    4 (16 B)  INCR   0
Quad write, stencil  AW, W    ``P``                      0    2 (4 B)   INCR   0
Expansion, depth     AW, W    ``P & ~255``               7    5 (32 B)  INCR   0
Expansion, stencil   AW, W    ``P & ~63``                1    5 (32 B)  INCR   0
Metadata fill        AR       ``M + 32 * tile_slot[7]``  1    5 (32 B)  WRAP   ARID, kind 1
Metadata write-back  AW, W    ``M``                      1    5 (32 B)  INCR   1
===================  =======  =========================  ===  ========  =====  ============

Every burst is aligned to its own size and lies in one 256-byte tile or one 64-byte line,
so no INCR burst crosses a 4 KB page. WRAP is used only for metadata fills. A fill returns
the beat that holds the wanted slot first (slots 0 to 127 are in beat 0, 128 to 255 in
beat 1).

Write data
----------

W beats follow the AW order, and the beats of one burst are never interleaved with
another's. ``wlast`` marks the last beat of each burst. A W beat may be presented before,
with or after the handshake of its AW.

===================  ===========================================================================================  =========================
Access               ``wdata``                                                                                    ``wstrb``
===================  ===========================================================================================  =========================
Quad write, depth    Covered pixel *i* at bytes ``P[4:0] + 4i`` to ``P[4:0] + 4i + 3``, zero in every other byte  The covered pixels' bytes
Quad write, stencil  Covered pixel *i* at byte ``P[4:0] + i``, zero in every other byte                           The covered pixels' bytes
Expansion            Tile bytes ``32b`` to ``32b+31`` in beat *b*                                                 All ones
Metadata write-back  Line bytes ``32b`` to ``32b+31`` in beat *b*                                                 All ones
===================  ===========================================================================================  =========================

For example, a depth quad write to ``P`` = 0x004025C310 with ``mask`` 0b0101 starts at
byte 16 of the beat, so pixels 0 and 2 take bytes 16 to 19 and 24 to 27 and ``wstrb`` is
0x0F0F0000.

ARID layout
-----------

The read ID carries everything needed to form the read return, and the channel keeps no
table of outstanding reads.

===========  ===============================================================================================================  =====================================================================
Bits         Quad read (kind 0)                                                                                               Metadata fill (kind 1)
===========  ===============================================================================================================  =====================================================================
``[0]``      ``kind`` = 0                                                                                                     ``kind`` = 1
``[16:1]``   Request ID                                                                                                       Index of the fill in the metadata unit, zero-extended over ``[26:1]``
``[17]``     Plane
``[20:18]``  Lane: the 4-byte lane of the beat where the quad starts, ``P[4:2]`` for stencil and ``{P[4], 2'b00}`` for depth
``[26:21]``  In-flight table bucket of the access
===========  ===============================================================================================================  =====================================================================

The bucket is the channel's own choice and a testbench compares ``arid[20:0]`` only. The
fill index is also the channel's choice.

Responses
---------

``bready`` and ``rready`` are high whenever the channel is out of reset. A quad read whose
``rresp`` is not OKAY returns ``rsp`` with status ERROR. Every B whose ``bresp`` is not
OKAY, on either ID, counts once in the channel's WRITE_ERRORS register. The tile state of a
write changes whatever its ``bresp``. A metadata fill is installed as returned, whatever
its ``rresp``. A fill beat whose ``rresp`` is not OKAY also sets
FILL_ERROR in the channel's META_CONTROL register (see *Registers*). The bit names neither
the line nor the beat.

Read return format
==================

Each channel returns exactly one ``rsp`` for every READ plane access that it serves, and
nothing else. ``rsp_valid`` is high for one cycle per return.

==============  =====================================================================================================
Field           Meaning
==============  =====================================================================================================
``rsp_id``      ``id`` of the quad request
``rsp_plane``   0 depth, 1 stencil
``rsp_status``  0 MEMORY (data from ``rdata``), 1 CLEAR (clear value, no memory access), 2 ERROR (``rresp`` not OKAY)
``rsp_data``    Depth: pixel *i* in ``[32i+31:32i]``. Stencil: pixel *i* in ``[8i+7:8i]``, ``[127:32]`` zero
==============  =====================================================================================================

All four pixels are returned whatever the plane's mask. For MEMORY and ERROR the data
comes from the R beat: 16 bytes from byte ``4 * lane`` for depth, 4 bytes from byte
``4 * lane`` for stencil, with ``lane`` from ``rid[20:18]``. For CLEAR every pixel holds
the surface's clear value.

While ``rsp_valid`` is 0, ``rsp_id``, ``rsp_plane``, ``rsp_status`` and ``rsp_data`` hold the
values of the last return. Likewise, while ``wvalid`` is 0, ``wdata``, ``wstrb`` and
``wlast`` hold the values of the last beat. Before the first return or beat after a reset
they are not defined, since data flops take no reset, except ``wlast``, which the reset
clears. The AR and AW payloads are not defined while their valid is 0.

Register ring
=============

Packet
------

A ring packet is 48 bits.

===========  ============  ==========================================================
Bits         Field         Meaning
===========  ============  ==========================================================
``[31:0]``   ``data``      Write data, or read data in a response
``[41:32]``  ``address``   Register address in the node
``[44:42]``  ``node``      0 top, 1 to 4 channels 0 to 3, 5 swizzler, 6 and 7 no node
``[45]``     ``write``     1 write, 0 read
``[46]``     ``response``  0 request, 1 response
``[47]``     ``error``     1 unmapped address (in a response)
===========  ============  ==========================================================

A packet that enters on ``ring_in`` passes the nodes in this order: top, channel 0, 1, 2,
3, swizzler, and leaves on ``ring_out``. The node named by a request performs it and
forwards it as a response:

- a read returns the register value in ``data``, with unused bits zero,
- a write stores the register's bits and returns ``data`` as written,
- an unmapped address sets ``error``, clears ``data`` and changes nothing,
- the request's own ``error`` bit is ignored.

Every other packet passes unchanged: responses, and requests for nodes 6 and 7, which
leave with ``response`` still 0. A write to a read-only register changes nothing and is
answered with ``error`` 0 and ``data`` as written.

Every node holds at most two packets, one in its input stage and one in its output stage.
Each direction of the clock-domain crossing holds up to four, and all of them forward
packets in the order they got them. So responses leave
``ring_out`` in the order in which their requests entered ``ring_in``. Several packets may
be in the ring at once. A register write takes effect when its node performs it, before
the response leaves the node. The ring has no flow control other than valid/ready, and
``ring_in_ready`` falls while the ring is full.

Registers
---------

Registers are 32 bits. Addresses not listed are unmapped. All registers reset to zero on
``rst_n``. ``ring_rst_n`` alone leaves them unchanged.

Swizzler (node 5). Surface *s* (0 to 15) owns addresses ``8s`` to ``8s+7``. Address
``8s+7`` is unmapped.

========  ===============  ===============  =====================================================================================================================================================
Address   Name             Access           Contents
========  ===============  ===============  =====================================================================================================================================================
``8s+0``  DEPTH_BASE_LO    rw               ``depth_base[31:8]`` in ``[31:8]``, ``[7:0]`` read 0
``8s+1``  STENCIL_BASE_LO  rw               ``stencil_base[31:6]`` in ``[31:6]``, ``[5:0]`` read 0
``8s+2``  DEPTH_META_LO    rw               ``depth_meta_base[31:8]`` in ``[31:8]``, ``[7:0]`` read 0
``8s+3``  STENCIL_META_LO  rw               ``stencil_meta_base[31:8]`` in ``[31:8]``, ``[7:0]`` read 0
``8s+4``  BASE_HI          rw               ``[7:0]`` ``depth_base[39:32]``, ``[15:8]`` ``stencil_base[39:32]``, ``[23:16]`` ``depth_meta_base[39:32]``, ``[31:24]`` ``stencil_meta_base[39:32]``
``8s+5``  LAYOUT           rw               ``[15:0]`` ``pitch``, ``[16]`` ``tiling``, ``[31:17]`` read 0
``8s+6``  SWIZZLE          rw               ``[15:0]`` ``chan_mask``, ``[31:16]`` ``bank_mask``
0x200     DROPPED          r, write clears  ``[15:0]`` requests dropped for a reserved op, saturating at 0xFFFF
========  ===============  ===============  =====================================================================================================================================================

Channel (node 1 + channel number).

==========  =============  ===============  =====================================================================================================================
Address     Name           Access           Contents
==========  =============  ===============  =====================================================================================================================
0x00 + *s*  DEPTH_CLEAR    rw               Depth clear value of surface *s*
0x10 + *s*  STENCIL_CLEAR  rw               ``[7:0]`` stencil clear value of surface *s*, ``[31:8]`` read 0
0x20        META_CONTROL   rw               Write: bit 0 = 1 starts a flush, bit 1 = 1 clears FILL_ERROR. Read: bit 0 busy, bit 1 FILL_ERROR, ``[31:2]`` 0
0x22        WRITE_ERRORS   r, write clears  ``[15:0]`` B responses not OKAY, saturating at 0xFFFF
0x23        OCCUPANCY      r                Valid window entries, 0 to ``WINDOW_DEPTH``
==========  =============  ===============  =====================================================================================================================

Top (node 0).

=======  =======  ======  =============================================
Address  Name     Access  Contents
=======  =======  ======  =============================================
0x000    CREDITS  r       Credits held for channel *c* in ``[8c+7:8c]``
=======  =======  ======  =============================================

A write to a counter with "write clears" clears it whatever the data. A count that comes
in the same cycle as the clearing write is added after the clear. CREDITS reads
``WINDOW_DEPTH`` for every channel when the block is idle.

A flush writes back every dirty metadata line of the channel and invalidates every line.
META_CONTROL reads busy from the write that starts it until every write-back has its B
response and the channel is idle: no lookup pending, no window entry, no access waiting
to issue or for its response, and no clear answer waiting for the ``rsp`` port. A start while busy is ignored. The cache is empty when
busy falls if the block was idle when the flush started and no request came during it.

FILL_ERROR is set by any beat of a metadata fill whose ``rresp`` is not OKAY. The block issues
no exclusive access, so that is SLVERR or DECERR, and an EXOKAY from a faulty fabric sets the
bit too. It stays set until a ring write to META_CONTROL with bit 1 set clears it, or
until ``rst_n``. As with the counters, an error beat that comes in the same cycle as the
clearing write is taken after the clear, so the bit stays set. A write with bit 1 alone
(0x2) clears the bit and starts no flush, and a write of 0x3 does both. An error on a quad
read leaves the bit alone. FILL_ERROR is new in release 1.3. In release 1.2, bit 1 reads 0
and a write to it has no effect.

Software changes a descriptor or a clear value only while no request to that surface is in
the block.

Rates and latency
=================

Latency
-------

With an empty window, a metadata hit and no contention, a request accepted at rising edge
0 has ``arvalid`` or ``awvalid`` of its access high after edge *n* at the east edge, with
*n* at most 12. For a write, ``wvalid`` of its first beat is also high within 12 cycles of
the accept. The metadata hit holds when the access's line is cached, and no contention
means that every ready into the block is high and no other access uses the channel.

Throughput
----------

=========================================================================================  ===========================================  ======================================
Traffic                                                                                    Quads accepted per cycle                     Addresses issued per cycle per channel
=========================================================================================  ===========================================  ======================================
Four plane accesses to four different channels every cycle, expanded tiles, metadata hits  2.0                                          1.0 in every channel
One tile in a stream, depth and stencil on different channels                              1.0                                          1.0 in each of the two channels
One tile in a stream, depth and stencil on the same channel                                0.5                                          1.0
All four plane accesses of every cycle to one channel                                      0.5                                          1.0 in that channel
Depth writes that all expand clear tiles                                                   0.125 for each channel that the tiles reach  0.125, held by eight W beats a burst
Random spread across channels                                                              Reported, no bound                           Reported
=========================================================================================  ===========================================  ======================================

These rates hold with metadata hits, also after a miss. Once the miss's fill has been
installed they hold for as long as the traffic continues, even while lookups of the stream
wait in the channel's metadata unit behind older ones. That queue releases one lookup a
cycle, so while one new lookup arrives each cycle its occupancy stays the same, and it
falls only when the intake pauses.

The rates do not depend on the memory round trip up to about 127 cycles, because a read
leaves the window when it is picked and a write when its last W beat is formed, and a
channel keeps up to 255 quad reads and 128 quad writes outstanding (expansions included).
Each AXI ready must be high in every cycle for the rates to hold.

Ordering and shared resources
=============================

The block answers every request as if the requests had taken effect one at a time in
intake order: earlier cycles first, and lane 0 before lane 1 within a cycle. A read of a
pixel returns the value left by the older writes, clears and expansions of that pixel in
its plane, and by none of the younger ones. Where the outcome is the same, the block may
reorder freely. The cases below list every place where two requests can meet.

Same quad across lanes and in one lane
--------------------------------------

Two accesses conflict when they are in the same plane and the same tile (``P[39:8]`` for
depth, ``P[39:6]`` for stencil) and at least one of them is a WRITE or a CLEAR. The
younger of two conflicting accesses is never issued before the older one. This covers
both lanes of one cycle (lane 0 is older) and one lane across cycles. Two reads never
conflict, and their memory accesses and returns are in any order.

At the AXI port, no read of a tile is issued while a write to that tile is outstanding, and
no write to a tile while a read of it is outstanding. A read is outstanding from its AR
handshake until its last R beat, and a write from its AW handshake until its B. Writes to
one tile may be outstanding together, because quad writes and expansions share ``awid`` 0
and the fabric keeps their order.

The depth and stencil accesses of one request are independent, and their order is free. A
READ with both masks nonzero returns two ``rsp``, possibly on different channels.

Tile state changes
------------------

State changes to one tile take effect in intake order, and every access sees the state
left by all older accesses to its tile. For example, on a clear tile:

==========================  ===========================================================================================================================================
Sequence (oldest first)     Outcome
==========================  ===========================================================================================================================================
WRITE quad 0, WRITE quad 1  Quad 0 expands the tile. Quad 1 is a plain quad write after the expansion. Both quads hold their data and every other pixel the clear value
WRITE quad 0, READ quad 0   Expansion, then an AXI read that returns the written data
WRITE quad 0, READ quad 5   Expansion, then an AXI read that returns the clear value from memory, with status MEMORY
CLEAR, READ                 The read is answered with status CLEAR
READ, CLEAR, WRITE          The read is answered with the old value (or CLEAR), then the tile is cleared, then the write expands it
==========================  ===========================================================================================================================================

Two tiles whose states share one 64-bit metadata word are independent. A change to one
never changes the other.

Metadata lines
--------------

Each channel caches metadata lines in two ways of 32 sets. The following rules are visible
at the AXI port.

- A lookup that misses starts one fill of its line. A lookup that misses on a line whose
  fill is already outstanding waits for that fill, and no second fill is issued.
- Accesses waiting on one fill take their states in insert order, one at a time, each
  seeing the changes made by the older ones.
- A line is never held in both ways, and never by two channels.
- A line becomes dirty only when one of its states changes (a READ, a CLEAR of a clear
  tile or a WRITE of an expanded tile leaves it clean).
- A dirty line chosen as a victim is written back with every state change made to it,
  before its ways are refilled. No state change is accepted for a victim line after it
  is chosen.
- A fill of a line waits for the B of an outstanding write-back of the same line.
- When every miss-table entry is in use, only accesses that miss wait. Accesses that hit
  keep going, and the top keeps sending against its credits.
- A flush writes back every dirty line and invalidates every line.
- A fill or write-back goes out after the up to two quad addresses already in the port's
  address queue and before any quad access not yet picked. The W beats of a write-back
  follow the AW order like those of any other write.

W channel
---------

The W beats of quad writes, expansions and write-backs leave in AW order, one burst at a
time. An expansion holds W for eight beats (two for stencil), and later writes wait for it.

rsp port
--------

Each ``rsp`` port carries only the reads served by its own channel. The order of returns
is free, within a channel and across channels, and the depth-test unit matches them by
``rsp_id`` and ``rsp_plane``. Memory data has priority over clear answers, which wait in
a short queue inside the channel. The port never stalls.

Register ring
-------------

See *Register ring* above: responses leave in request order. A
descriptor write takes effect for requests that reach the descriptor read after the write
has passed the swizzler node.

Resets
======

No port accepts a transfer while the logic behind it is in reset. While the core domain is
in reset, ``dt_reqL_ready``, every AXI ``valid`` output, ``bready``, ``rready`` and
``rspC_valid`` are 0. While either side of the ring crossing is in reset, ``ring_in_ready``
and ``ring_out_valid`` are 0.

==============  =====================================================================================================================================================================================================================================================
Reset alone     Effect
==============  =====================================================================================================================================================================================================================================================
``rst_n``       Every control flop of the core domain resets: the window, the FIFOs, the credits (back to ``WINDOW_DEPTH``), the metadata cache (every line invalid, dirty lines lost), the counters and every register (zero). Both sides of the ring crossing reset
``ring_rst_n``  Both sides of the ring crossing reset. Register contents and quad traffic are not affected
Either          Every packet inside the ring, in a node or in the crossing, is dropped, and no response to it leaves ``ring_out`` after the reset. A write that it carried may or may not have taken effect
==============  =====================================================================================================================================================================================================================================================

Each reset alone must stay low for at least 30 ns, three ``ring_clk`` periods. At power-up
both must be low together for at least 80 ns. Apart from power-up, the two may overlap in
any order and follow each other with any gap.

``axiC_arvalid``, ``axiC_awvalid`` and ``axiC_wvalid`` are low at every rising edge of
``clk`` at which ``rst_n`` has been low for at least 0.4 ns, because each channel gates
them with ``rst_n`` itself. They stay low after ``rst_n`` rises, since by then the
synchronized reset has cleared the channels' queues, and it holds them clear until the
partitions leave reset, four or five ``clk`` cycles after the rise.

Apart from these valids, a reset reaches the ports a few cycles after its input falls. The
other core ports stop within five ``clk`` cycles of ``rst_n`` falling. The ring ports can still
complete transfers for up to three ``ring_clk`` cycles plus four ``clk`` cycles (33.3 ns)
after either reset falls: a packet accepted on ``ring_in`` then is lost, and a response
already in the crossing may still leave on ``ring_out``. After that, nothing from before
the reset leaves. A transfer accepted on a core port between ``rst_n`` falling and the
reset's arrival is lost with the rest of the state.

After ``rst_n`` rises, ``dt_reqL_ready`` rises within six ``clk`` cycles, and the first
request accepted is served normally. ``bready`` and ``rready`` of every channel are high
within the same six cycles and stay high until the next reset reaches the channel. After the later of the two resets rises, the ring
ports become ready within nine ``ring_clk`` cycles, and a sender waits for
``ring_in_ready``. The design specification derives these figures in section *Resets*.
They assume that every synchronizer settles in two cycles. Each synchronizer that settles
a cycle late (a metastable first stage) adds one cycle of its destination clock to a
figure: the ring side then follows the core side into reset within four ``ring_clk`` cycles plus
five ``clk`` cycles, and the ring ports may become ready a cycle after the bound.

=========================
Esinor-DSA design review
=========================

The plan was reviewed against the requirements before design work started, by working
concrete cases through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below is a case that fails under the plan as it stood. Findings R1
to R13 cover the whole plan, and S1 to S6 the channel's ordering rules in more detail. The
plan was changed for every one of them, and the design specification describes the result.

Bench runs are named by their plusargs, as in the verification plan. ``make model`` runs
the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Head-of-line blocking. With one FIFO per source and one grant per channel, an access
       waits behind one for a busy channel. Four sources into four single-grant outputs
       saturate at 0.655 each, 1.31 quads a cycle, and a cycle lost at full channel load is
       never made up.
     - serious
     - A credit FIFO per channel, written by the crossbar with up to four accesses a cycle
       in intake order.
     - ``+test=workload`` (2.0 quads and 1.0 issue a cycle), ``+test=random +seed=1``,
       ``+test=hotspot``
   * - R2
     - Per-pixel order broken across lanes. Lane 0 writes quad P and lane 1 reads it in the
       same cycle. A round-robin crossbar delivers the read first, the window ranks it
       older, and it returns the old depth.
     - serious
     - The per-channel FIFOs keep intake order, and lane 0 is the older within a cycle.
     - ``+test=order``
   * - R3
     - Tile state read before an older access changes it. A read of a clear tile inserted
       the cycle after a write to it still sees clear in the SRAM. Two writes to one clear
       tile both expand it, and the later expansion overwrites the earlier quad. Two tiles
       sharing a state word lose one update.
     - serious
     - A pending-state overlay in flops, merged into every lookup with a bypass from the
       entry resolving in the same cycle. A younger access to a tile with a pending change
       depends on the entry that made it.
     - ``make model`` (pipeline model), ``+test=tiles``
   * - R4
     - Depth and stencil share one tile state. A depth write expands tile T, and a later
       stencil read of T sees expanded and returns stencil memory that was never written.
     - serious
     - One metadata base per plane, which gives each plane its own tile states.
     - ``+test=tiles``
   * - R5
     - Metadata fills and write-backs deadlock or lose order. As window entries they find no
       slot once every credited entry waits on the missing line. Outside the window, a fill
       issued after the write-back of its line can return the old line, and a second lookup
       can place the line in both ways.
     - serious
     - A miss table outside the credited window. A fill waits for the B of a write-back of
       its line, later misses merge onto a pending fill, and a full table holds only the
       accesses that miss.
     - ``make model`` (message model), ``+test=misses``
   * - R6
     - Window depth tied to memory latency. With entries held until completion, one issue a
       cycle needs a round trip under about 55 cycles at 64 entries. At 100 cycles a channel
       issues 0.59 a cycle.
     - serious
     - Reads leave the window at AR issue and writes after their last W beat. An in-flight
       table of outstanding reads and writes holds back a conflicting access. Quad writes
       share one AWID.
     - ``make model`` (message model), ``+test=workload`` with a round trip of 100 cycles or
       more, ``+test=hazards``
   * - R7
     - One reset breaks the ring crossing. ``rst_n`` alone clears the core side's pointers
       while the ring side still runs on the old synchronized pointer, so it sees entries
       that were never written and sends them out on ``ring_out``.
     - serious
     - Each reset is synchronized into the other domain, both sides of the crossing stay in
       reset until both have seen it, and the ring ports stay not ready until both are out.
       The specification gives each reset's minimum length.
     - ``+test=resets``
   * - R8
     - The channel outline is too small. 178 x 88 um at 62% leaves 7,746 um\ :sup:`2` for
       standard cells, and about 16,000 scan flops take 5,830 um\ :sup:`2` of it, which
       leaves 0.049 um\ :sup:`2` for each of 39,000 other cells.
     - serious
     - Channels of about 190 x 94 um in a die of about 256 x 410 um. ``WINDOW_DEPTH`` is
       capped by channel area as well as by cells. Only control flops take a reset.
     - First synthesis of each level (cell and area count), from which the channel outline
       and ``WINDOW_DEPTH`` (32) were set. The floorplan check on the placed channel at 62%
       start utilization has not run on the channel's own netlist yet.
   * - R9
     - Single-port metadata macros oversubscribed. Every insert reads both ways, and state
       writes, fills and write-backs take insert cycles, down to 16 of 17 after a fast
       clear.
     - serious
     - Tags in flops compared at the input register, only the hit way's macro read, and
       state changes drained from the overlay in idle macro cycles.
     - ``+test=misses``, ``+test=tiles``
   * - R10
     - W channel collision. An eight-beat expansion holds W while a later write wants its
       beat, and AXI4 has no write interleaving.
     - minor
     - A W queue of payload rows in AW order. The picker holds writes while it is nearly
       full.
     - AXI protocol assertions in every run, ``+test=axi_stress``
   * - R11
     - Picker starvation. A steady stream of open-row hits holds back an access to a closed
       row and everything that depends on it.
     - minor
     - An age limit overrides the row preference.
     - ``+test=axi_stress`` (bound on the closed-row access's wait)
   * - R12
     - The stencil write mask has no effect. The window keeps byte masks and W has byte
       strobes, so a mask of 0x0F cannot keep the upper bits of a stencil byte.
     - minor
     - The depth-test unit applies the mask to its data. The request carries separate depth
       and stencil coverage and no write mask.
     - Interface specification, ``+test=tiles`` (partial stencil coverage)
   * - R13
     - The row-hit refresh does not fit the pick cycle. Grant, bank and row select,
       broadcast and compare come to about 850 ps with derate.
     - minor
     - Row-hit bits are refreshed one cycle after the pick. The picker may use SLVT cells
       within the 32% share.
     - Placed timing of the channel at SS, and the Vt-mix script. Neither has run yet.
   * - S1
     - Two writes waiting on one metadata fill both expand a clear tile. Write A (quad 0)
       misses, write B (quad 1) merges onto the fill, and no dependency was recorded because
       their bytes differ. Both see clear when the fill returns, and B's expansion writes
       the clear value over A's quad.
     - serious
     - Entries waiting on a fill resolve one at a time, oldest first, each seeing the
       changes of the older ones. Dependencies are at tile granularity for every pair with a
       write. Later hits on the line wait until the waiting entries have resolved.
     - ``make model`` (pipeline model), ``+test=misses``
   * - S2
     - The in-flight table does not cover the whole tile written by an expansion. An
       expansion of tile 0x1000 is counted in the bucket of 0x1000 only, so a read of
       0x1080 issues while the expansion's B is outstanding and can return old memory. A
       later quad write with another AWID could also pass the expansion.
     - serious
     - The in-flight table is indexed by the tile address of every access. Expansions use
       AWID 0, like quad writes.
     - ``+test=hazards`` (memory that reorders reads against writes), ``make model``
   * - S3
     - A full miss table stalls accesses that the top has already sent against window
       credits. The channel has no ready. A stalled access is overwritten, or, if set
       aside, a younger read of the same pixel is inserted first and returns stale data.
     - serious
     - Every credited access is inserted at once, unresolved, and waits in the window for a
       miss-table entry, which is allocated oldest first.
     - ``+test=misses`` (miss storm with a full window), ``make model``
   * - S4
     - Younger traffic in one hash bucket blocks an entry forever. A read waits for the
       bucket's outstanding write, while younger writes to another tile in the same bucket
       keep issuing, so the count never falls to zero and the age limit does not help.
     - serious
     - An entry held by the in-flight table past the age limit holds back younger accesses
       of the blocking kind to its bucket until it issues.
     - ``+test=hazards``
   * - S5
     - Evicting a metadata line loses states still held in the overlay. The write-back reads
       the macro and stores the old state, and the overlay later drains the stale word into
       the line that was filled into the same rows.
     - serious
     - The victim line's overlay words drain into the macro before its write-back, and no
       state change for the line is accepted until it is replaced.
     - ``+test=misses`` (dirty evictions), ``make model``
   * - S6
     - Software cannot flush dirty metadata. A retired surface leaves a dirty line in a
       channel, its metadata page is reused, and a much later eviction writes the old line
       over the new buffer.
     - serious
     - A flush command in each channel's META_CONTROL register writes back every dirty line
       and invalidates the cache. Busy stays set until every write-back has its B and no
       lookup is pending.
     - ``+test=ring`` (flush command and busy status)

Release 1.2: production scan chains and spare cells
===================================================

The plan for chains of at most 1,024 flops and for spare cells was reviewed in the same way,
against the requirements, the implemented design and the sign-off documentation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The spare group cannot be built. ASAP7 has no MUX2, and the lowest drives of NAND2,
       NOR2, INV, XOR2 and AOI22 are the xp cells that the flow bars because they crowd the
       M1 pins, which a metal-only change must reach.
     - serious
     - The group is NAND2x1 (2), NOR2x1 (2), INVx1 (2), XOR2x1, AO22x1 (a multiplexer with
       one of the inverters), AOI22x1 and SDFHx1.
     - Floorplan check: every group complete, with these masters, at every level.
   * - R15
     - The chain check fails on the first layout with spares. It takes every SDF instance
       for a scan flop and fails on one that is on no chain, and every group holds a spare
       SDFHx1 on no chain.
     - serious
     - The chain check leaves ``spare_*`` flops out of chain membership and requires instead
       that each is on no chain with every input on its group's tie cells.
     - Chain check, seen to fail once on a spare flop stitched into a chain and once on a
       functional flop left off every chain.
   * - R16
     - The cell count cannot be read. About 150 groups with 23 tied inputs each add ties
       that the cell breakdown would count as tie cells.
     - serious
     - Each group has its own tie cells, named ``spare_*`` and counted in the spare row. The
       breakdown gives the spare kind precedence over the tie kind.
     - ``make cell-breakdown``, with a spare row that holds every group's cells and ties.
   * - R17
     - The shift simulation cannot tell chain *i* from chain *i* + 16. Its marker and phase
       use four bits of the chain index, so two chains of equal length can be crossed at the
       top, or between channel instances, and still pass.
     - serious
     - Every chain of a run gets a stream that no other chain has, from its full index.
     - Shift simulation, seen to fail once on two partition chains crossed at the top and
       once on two flops swapped inside a chain.
   * - R18
     - The testbench cannot change. Widening ``scan_in`` or moving the random generator
       changes the locked testbench of release 1.0, and the lock check fails.
     - serious
     - The testbench leaves the lock for this release and is locked again once it lands.
     - The lock check of the release 1.2 sign-off run.

Release 1.3: metadata fill errors
=================================

The plan for the metal-only change that adds FILL_ERROR to META_CONTROL was reviewed in the
same way, against the requirements, the release 1.2 design, its checks and the sign-off
documentation. R22 was considered and not adopted, and its row gives the reason. Four
smaller points were taken into the plan without a row of their own. The fill-error case
joins an existing bench run, because the bench already has the twelve runs that the sign-off
command takes, and it compares every bit of META_CONTROL. The same-cycle set and clear
cannot be aimed at from the ports across the asynchronous ring, so the unit test of the
channel's register node covers it. The change's outputs stay in a build folder of their own,
so the 1.2 builds are not redone. The integration notes give the driver's recovery, because
the bit names no line and a flush writes a dirty bad line back. The runs in the last column are
in run record *Fill-error change by metal*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A spare cell taken into use fails the project's own checks. The new flop keeps its
       ``spare_*`` name and is stitched into a chain, so the chain check finds a spare flop
       on a chain with inputs off its group's ties, and the shift simulation meets a chain
       member that it does not take for a scan flop. Renaming the cell instead would show as
       one cell removed and one added in the frozen comparison.
     - serious
     - Names stay. The change writes the list of the spare cells that it takes over, with
       their new function, into ``eco/``. The chain check, the shift simulation, the
       floorplan check and the cell breakdown read it: a listed flop must be on exactly one
       chain, listed pins leave the tie rule, and listed cells count as logic.
     - The chain check (``make check-floorplan-eco``) and the shift simulation
       (``make check-scan-eco-esinor_channel``) on the ECO layout. The chain check is seen to
       fail on a listed flop left off every chain (``make check-eco-list-fails``).
   * - R20
     - The detailed route of the change also moves neighbouring wires and the clock trunks,
       so paths that the change does not touch can lose hold slack. The 1.2 channel holds
       +7.0 ps of hold at the fast corner and flat timing +6.4 ps (run record *Fourth
       release sign-off runs*), and the change may add no buffer to repair a loss.
     - serious
     - Only the change's own nets are routed. Every other net keeps its 1.2 wiring, the
       clock tree's included.
     - ``nets_rerouted`` of the ``esinor_channel_eco`` sign-off against the change's own net
       count, and sign-off hold and flat hold at the fast corner against release 1.2, in run
       record *Fill-error change by metal*.
   * - R21
     - The new flop's two shift hops can join clock leaves whose paths part high in the
       tree, and no hold buffer may be added. Ordering a channel's chains by leaf alone,
       without regard to where the leaves part, left 143 hold buffers on scan inputs in a
       routed channel (design specification, *Scan and clock gating*).
     - serious
     - The spare group, the clock leaf and the chain hop are chosen together, with both
       flops of the hop on the spare's leaf or under its parent buffer. Both shift hops and
       the functional path are timed for hold at the fast corner before the edit.
     - Hold in mode ``shift`` in the sign-off of ``esinor_channel_eco`` and
       ``esinor_top_eco``, and flat hold at the fast corner on the ECO layout.
   * - R22
     - The change's own goals (no cell added, removed, moved or resized) stand in
       configurations outside the lock, so a later change that misses them could loosen them.
     - considered
     - Not adopted. An ECO keeps its own targets in its own configuration, outside the lock,
       and both ECO configurations include the locked limits of the 1.2 levels unchanged.
       The release record gives every goal with its figure, so a loosened goal shows there.
     - The frozen check's goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` in ``esinor_channel_eco`` and ``esinor_top_eco``, and their figures
       in run record *Fill-error change by metal*.
   * - R23
     - The top's run of the change would simulate the unchanged channel. The top's design
       description lists the 1.2 channel RTL, so the fill-error case cannot pass at the top,
       and the level check looks for a channel run on other RTL than the one signed off.
     - serious
     - ``esinor_top_eco`` has a design description of its own, which names the patched
       channel RTL and testbench, and its macro entries name the changed channel's views.
     - The fill-error case of ``+test=registers`` in the bench run of ``esinor_top_eco``, and
       its level check.

Release 1.4: wait queue rate and AXI valids in reset
====================================================

Two faults seen at the ports of ``esinor_top`` change the channel's RTL: the metadata unit's
wait queue released one lookup every second cycle, so one miss could halve the block, and the
AXI valids stayed high for up to five cycles while ``rst_n`` was low. The plan for both mends
and the new layout was reviewed against the requirements alone. A small cycle model of the
queue and static timing estimates at the slow corner backed the rows. R25 and R27 were
considered and not adopted, and their rows give the reason. R28 found the plan sound and keeps
its argument on record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - With the head waiting, the next register empty and one lookup pushed, a pop leaves
       the next register empty. If the store then refills the head and the next register
       takes an older record later, a younger lookup of the set replays first.
     - serious
     - The store fills the next register whenever the head is held and the next register
       is free, so a record pushed before the pop is in the next register when the pop
       takes effect. The store fills the head directly only when the head is empty or
       leaves with the next register empty. Records leave in insert order.
     - Unit test of the wait queue against a reference queue, with late pushes and pops,
       directed and random, at depths 4, 5, 8 and 32. It fails on the queue before the mend
       (500 pops in 1,000 cycles) and on two broken copies (a record released twice).
   * - R25
     - A new lookup of a set whose queued record sits in the next register, not the head,
       could go to the tag stage ahead of it, and a lookup that arrives in the cycle after a
       pop could queue behind a record that has left.
     - considered
     - Not adopted. The same-set test reads per-set counts of every queued record, wherever
       it sits, and a push of the last cycle counts at once. A record that arrives in an
       empty queue replays in the first cycle without a new lookup, so it cannot be
       stranded.
     - Unit tests of the metadata cache (random runs against the reference model), and the
       ``+test=misses`` and ``+test=hazards`` bench runs.
   * - R26
     - The planned bounds leave 125 ps in the channel and 325 ps at the top once the setup
       uncertainty is taken off a maximum delay that ends at a port. An estimate of the wire
       from the north pin to channel 3 and across the channel gives 302 to 351 ps.
     - serious
     - The bounds are 200 ps in the channel and 400 ps at the top, plus the 25 ps of
       uncertainty and the output budgets. The first channel layout under the tighter bound
       reached 125 ps, so both bounds hold margin.
     - The sign-off timing of the channel and the top, and flat timing of ``rst_n`` to the
       twelve valid ports at both corners.
   * - R27
     - The bound holds at the pins. The fabric takes the valids 420 ps later, so a fall of
       ``rst_n`` shortly before an edge can still show a high valid there.
     - considered
     - Not adopted. Every output of the block is specified at its pin, and the 420 ps are the
       fabric's share of the cycle, as for any other output. The interface specification
       gives the bound at the pins.
     - The ``+test=resets`` run and the bench's protocol check, at every edge with ``rst_n``
       low.
   * - R28
     - If ``rst_n`` rose before the synchronized reset had cleared the valid flops, the gate
       would show a stale valid again, and a fabric out of reset could take an address that
       the channel then drops.
     - minor
     - None needed. Each reset stays low for at least 30 ns, 36 ``clk`` cycles, while the
       synchronized reset reaches the valid flops within six, so they are clear long before
       ``rst_n`` rises. The hold false path from ``rst_n`` rests on the same argument.
     - The ``+test=resets`` runs at the minimum reset length, with an access in the first
       cycle after the reset.

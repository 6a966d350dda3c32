============================
Esinor-DSA verification plan
============================

Esinor-DSA is verified at three levels. A transaction-level reference model and two
protocol models come first, from the specification. A self-checking testbench of the whole
block, written from the specification independently of the RTL, then runs a fixed set of
runs, both on the RTL and on the netlists. Last, the sign-off command and a few scripts of
the project's own check what the testbench cannot see: equivalence, crossings, timing,
layout, and the scan chains. Short unit tests cover single modules.

Reference model
===============

The reference model is a Python package (``esinor_model``) that implements the interface
specification in order: every request takes effect in intake order, lane 0 before lane 1.
For any request stream it gives each plane access with its channel, address, length, size,
burst, strobes and data, every ``rsp`` of every read, the ring responses, and the final
memory image, including the metadata lines. It has no timing. The RTL may reorder wherever
the outcome is the same, and the testbench compares per pixel and per response, not by
cycle.

The model's own tests (pytest) check hand-worked examples: the address arithmetic of both
tiling modes, the swizzle and its inverse, that no INCR burst crosses a 4 KB page, that a
tile lies in one channel, the op and state table, and the expansion images. The model also
generates the address vectors in ``tests/cases``, 320 descriptor and request pairs with the
expected channel, physical address, metadata line and tile slot of each plane, which the
swizzler's unit test and the testbench read.

The model makes the same choices as the interface specification wherever the
specification leaves the RTL a choice: the in-flight bucket in ARID bits ``[26:21]`` and the
fill index are not compared, and metadata lines are compared only after a flush.

Protocol models
===============

The channel's ordering rules are model-checked in Murphi with ``make model``, outside CI.
Each model runs at the smallest size at which requests collide and must finish within five
minutes.

==============  ==============================================================================================================================================================  ========================================================================================================================
Model           Covers                                                                                                                                                          Checks
==============  ==============================================================================================================================================================  ========================================================================================================================
Message model   One channel's quad requests, metadata fills and write-backs, and AXI read and write channels that reorder across channels and IDs                               One owner per line, reads return the last write in per-pixel order, tile state and memory agree, every request completes
Pipeline model  Insert with the dependency matrix, resolve with the overlay and bypass, the miss table, the in-flight table with hash collisions, and the pick, cycle by cycle  The same properties under the stalls and bypasses that the specification states, and nothing else
==============  ==============================================================================================================================================================  ========================================================================================================================

What the models leave out, their sizes and their run times are given in the *Protocol model
notes*. Each model carries its own in-order reference, and a message that a state does not
expect is an error. ``make model-faults`` seeds 17 faults, one at a time, and requires
that each makes its model fail with the expected check. Every counterexample the models
found is a scenario of the ``+test=hazards``, ``+test=misses`` or ``+test=tiles`` run.

Testbench
=========

The testbench (``esinor_tb``) instantiates the top once. Its parts are:

- a depth-test unit driver for both lanes, with random valid gaps,
- an AXI memory model per channel with a set latency, reordering of reads against writes
  and across IDs (in order within an ID), and random ready stalls,
- a ring driver in the ``ring_clk`` domain,
- an ``rsp`` monitor and a per-pixel scoreboard, which keeps its own expected value of each
  pixel from the op and state table,
- AXI protocol assertions on every channel: no INCR burst crosses a 4 KB page, WRAP only for
  metadata fills with length 1, size 5 and the wanted beat first, W beats in AW order with
  the right ``wlast``, ``valid`` held until ``ready``, no write interleaving,
- a watchdog, and the latency and rate counters.

Every output is checked exactly in every run: addresses, lengths, sizes, bursts, IDs,
strobes and data on AXI, every field of every ``rsp``, and every ring response. Anything
that appears and was not expected fails the run. A run passes when its last line is
``BENCH PASS``.

Runs
----

The testbench runs once for each entry below. All runs together take under 40 seconds in
the simulator, because gate-level simulation and mutants repeat them many times.

========================  ==================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Run                       Checks                                                                                                                                                                                                                                                                                                                                                                                                                                                                                                                    Figure
========================  ==================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``+test=workload``        Every cycle, four plane accesses to four different channels, on expanded tiles that hit in the metadata cache, with a memory round trip of 100 cycles or more. Gives the activity for power                                                                                                                                                                                                                                                                                                                               ``quads_per_cycle`` at least 2.0, ``issue_per_cycle`` (least channel) at least 1.0
``+test=latency``         Empty window, metadata hit, no contention. Accept to AxVALID at the port, and WVALID                                                                                                                                                                                                                                                                                                                                                                                                                                      ``latency_cycles`` and ``w_latency_cycles`` at most 12. Then, in every metadata set of every channel, a hit sent after queued lookups of its set have drained, whose latency must equal the plain hit's exactly
``+test=random +seed=1``  Random spread traffic, random memory latency and ready stalls                                                                                                                                                                                                                                                                                                                                                                                                                                                             ``random_quads_per_cycle``, reported
``+test=order``           Same-address read and write pairs across lanes, in the same and adjacent cycles, with the crossbar busy on other channels. Per-pixel order
``+test=hotspot``         All four plane accesses of every cycle to one channel, then a stream inside one tile with its planes on two channels and on one channel, and depth writes that all expand clear tiles of one channel                                                                                                                                                                                                                                                                                                                      ``hotspot_quads_per_cycle`` and ``tile_one_channel_quads_per_cycle`` at least 0.5, ``tile_two_channels_quads_per_cycle`` at least 1.0, ``expansion_quads_per_cycle`` at least 0.125. Full rate from 1,000 cycles after one metadata miss in each channel while both lanes stream hits: at least 1.98 quads and 0.99 addresses a cycle in every channel over 2,000 cycles
``+test=tiles``           Back-to-back writes and reads to one clear tile, two tiles sharing a state word, depth and stencil planes of one tile kept apart, partial stencil coverage, compressed and reserved states, changes to one state word with idle cycles between them and to every word of a line back to back
``+test=misses``          Merged misses on one fill, a metadata miss storm with a full window and dirty evictions, a fast clear of 64 cached tiles read back at full intake rate, two lines in every set after a flush, the least recently used victim in every set, dirty victims whose own or whose set's other way's changes wait in the overlay, a victim read again before the B of its write-back, reads beside an urgent drain, hits at full rate after lookups waited on a fill, and hits that pass a miss with a clean and a dirty victim  ``clear_then_read_quads_per_cycle``, reported
``+test=hazards``         Memory that reorders reads against writes and across IDs, long latency, in-flight table collisions, the starvation hold for a read and for a write, two accesses starving at once in different buckets, same-tile pairs that take the last free window entries, a write inserted on the edge where the older read of its tile issues                                                                                                                                                                                      ``bucket_wait_cycles`` and ``bucket_write_wait_cycles``, each within its bound
``+test=axi_stress``      ``wready``, ``awready`` and ``arready`` held low for long stretches, W order and ``wlast``, a constant row-hit stream with one closed-row access and bounds on its wait from below and above, closed-row reads that leave in insert order. Then, in each channel, reads of the open rows of eight banks at a time, opened by picks long before, and older closed-row reads of the same banks: the open-row reads issue first and back to back                                                                             ``closed_row_wait_cycles``, at least 65 and within its bound
``+test=resets``          Each reset alone in mid-traffic with ring transfers queued, both together, at the minimum length, from a random start state, in each cycle of a ring transfer, a core reset alone at four phases of ``ring_clk``, a core reset alone while every channel holds writes at a low ``awready``, and an access in the first cycle after each reset ends. Ring ports closed for the minimum idle time after the later reset ends. A 30 ns core reset at a random phase while every channel holds AW, W and AR at low readies, run with the readies low until 24 cycles after the reset and with the readies raised as the reset reaches the channels: every valid low at each rising edge in the reset, none rising again before a new request is accepted, and only the new traffic reaching the memory
``+test=ring``            Reads and writes of every register of every node, unmapped addresses, nodes 6 and 7, the model's 320 address vectors through all 16 surfaces, traffic with write errors and reserved ops, the flush command and its busy status, and the counters cleared by a write
``+test=registers``       Every descriptor field written in both orders, each write read back at once and the whole table after each pass, then DROPPED driven to 0xFFFF and past it by 65,576 reserved-op requests, cleared, and counted again from zero, and random traffic on the table afterwards
========================  ==================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

The three goals of the specification are the figures ``bench_quads_per_cycle``,
``bench_issue_per_cycle`` and ``bench_latency_cycles`` that the sign-off command takes from
the workload and latency runs. In every run the bench's AXI protocol checker also fails any
rising ``clk`` edge at which ``rst_n`` is low and a valid of any channel is high.

Unit tests
----------

Each RTL area has unit tests of its own modules, each a few seconds long: the
swizzler against the model's address vectors, the crossbar's order, the stop rule and the
ring crossing under both resets; the window order, picker and in-flight table; and the
metadata cache's hits, misses, merged misses, WRAP fills, dirty evictions, overlay bypass
and flush. The metadata wait queue is checked against a reference queue, with pushes and pops
that take effect a cycle late, in directed and random runs at depths 4, 5, 8 and 32: insert
order, no record lost or released twice, the empty flag, and one release every cycle with a
backlog (1,000 pops in 1,000 cycles). They run in the simulator and in Verilator, and the
metadata cache's, the wait queue's and the register node's run in CI (``make unit``).

FILL_ERROR
----------

The sign-off command takes twelve bench runs at most, so the fill-error case joins the
``+test=registers`` run rather than adding a run. The same-cycle set and clear cannot be aimed
at across the asynchronous ring, so the register node's unit test covers it. The registers run
fails on RTL without the bit (``META_CONTROL reads 00000000 after a fill with SLVERR on beat 0,
expected 00000002``, run record *Fill-error change by metal*).

The case has these limits. Only the unit test, in Verilator alone, sets and clears in one cycle,
and the top-level bench passes with a clear that wins. One fill of a channel is in error at a
time, on one beat, with the memory idle and the depth plane only: no fill has both beats in
error, none returns EXOKAY, and none comes during a flush or beside other traffic. Quad reads
with an error response are aimed at only in the registers run.

==================================  =========================================  ================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Test                                Run by                                     Checks
==================================  =========================================  ================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``+test=registers``                 Bench check of ``esinor_channel`` and      META_CONTROL of every channel reads exactly 0 after power-up and after fills answered OKAY. One metadata fill of each channel, one channel at a time, is then answered SLVERR or DECERR on one beat (both codes and both beats over two rounds), on a line that a read waits on and a clear leaves dirty. After each, every channel's META_CONTROL is compared in all 32 bits with the bench's own FILL_ERROR. The bit holds through writes of 0x0 and 0xFFFFFFFC, is cleared by a write of 0x2 that reads back 0x0 at once and writes back no line, holds through a flush that writes back the eight dirty lines, and is cleared by a core reset alone
                                    ``esinor_top``
Register node unit test (``regs``)  ``make unit``                              FILL_ERROR is set by a flag in one cycle and holds through writes without bit 1 and through a flush start. A write of bit 1 alone clears it and starts no flush. A flag one edge before a clearing write (0x2 or 0x3) is cleared by it, and a flag in the write's own edge or one edge after leaves the bit set. The reset clears it while the flag is still asserted
Four-state simulation of the top    ``make check-reset-x``                     META_CONTROL of every channel, read through the ring after power-up and after a core reset alone, answers exactly 0 with no unknown bit
==================================  =========================================  ================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

Sign-off and own scripts
========================

The sign-off command runs, for every level, the testbench on the RTL and on the
synthesized and final netlists, line and branch coverage, mutants, equivalence of the
netlists with the RTL, clock-domain crossings, timing in every mode at both corners,
electrical rules, placement, routing, the power grid, static IR drop, DRC and LVS. The
project does not repeat or wrap any of these.

The project's own scripts cover the rest:

==============================  =====================================================================================================================================
Script                          Checks
==============================  =====================================================================================================================================
Scan shift simulation           A pattern shifted through every chain comes out intact, taking the inverting scan flops into account
Four-state simulation           No control output is unknown after reset
Flat timing                     Setup and hold across the whole hierarchy at both corners, every channel instance under the one channel constraint set
Floorplan check                 The frozen outline and the die-area limit, start utilization, keep-outs, pin sides, macro orientation and flush placement, routing layers, plain channel widths, stitched chains
Vt mix                          SLVT at most 32% of cells
Clock skew and insertion delay  At the port registers of every level
==============================  =====================================================================================================================================

Every script was first seen to fail on a bad input, and a script that cannot read what it
needs fails.

Not checked
===========

The following are not checked, and the reason is given for each.

- The benefit of the open-row preference. The memory model has no DRAM banks or rows, so
  the runs check that the picker issues one address a cycle, never starves an entry and
  puts reads of open rows ahead of older closed-row reads, not that it raises DRAM
  efficiency. The open-row case of ``+test=axi_stress`` uses reads alone and two rows in
  each bank; no write is aimed at an open row.
- The compressed copy of a tile, which another unit keeps. The block only treats the
  compressed state as the specification says.
- Descriptor or clear value changes while requests to that surface are in the block, which
  the specification forbids.
- What a line installed from a fill with an error response does to later accesses. The
  memory model returns the line's own data with the error, so the installed states are the
  right ones, and the ``+test=registers`` run checks FILL_ERROR and the flush alone.
- The AXI valids in reset at gate level with delays. The bench runs without delays, so it
  checks the gate on ``rst_n`` but not the 0.4 ns that the constraints allow it. The checker
  fails the first reset of a run with a valid high in each channel and only notes later ones.
  The case with readies raised in reset relies on ``bready`` falling in the cycle that the
  reset reaches the channel's queues, and watches the valids only until the first new request
  is accepted; later stale transfers are left to the scoreboard. The run's older reset
  cases hold ``rst_n`` low for about 29.5 ns, just under the specified 30 ns, and only the new
  case holds it for exactly 30 ns.
- A push into a full wait queue. The queue has one place more than the window has entries,
  and a push with a pop at 32 lookups held in two cycles in a row loses a record, which a
  probe of the unit bench showed. The window cannot offer a 33rd lookup, so no run reaches
  it, and no assertion in the RTL or the bench watches for it.
- The latency of lookups queued behind a miss while a stream continues at one a cycle. The
  queue then keeps its occupancy, and the hotspot case checks the rates only.
- Gray coding, pulse width and reconvergence in the ring crossing beyond what the
  ``+test=resets`` run and the crossing's unit test exercise. The crossings check of the
  sign-off command judges structure only.
- Scan capture and test coverage. Only shifting through the chains is simulated.
- The rate of traffic that misses in the metadata cache, which no run measures, and the
  expansion rate when the expanding writes reach more than one channel. The
  ``+test=hotspot`` run measures expansions on one channel only.
- Two hand-made faults of the reset controller survive its unit test: a handshake that
  does not wait for the acknowledge to fall, and a ring side that clears on its own reset
  alone. In a simulation without delays the direct reset synchronizers make each side see
  the reset no later than the other side's pointers move, which hides both. They matter
  only when two synchronizers resolve a cycle apart. A third, the drain counter removed,
  is caught only at clock ratios other than the specified one, because at 10 ns the
  handshake alone outlasts the drain.
- Figures that repeat in simulators other than Verilator and the team's simulator. The
  testbench sends the same traffic whatever order the simulator gives the processes that
  wake on one edge. Each process that draws random numbers has a generator of its own,
  seeded from the run's seed and a hash of the process's name: the test sequence, the
  ready holds of the ``+test=axi_stress`` run, the intake driver, the ring master and the
  four memory models. No statement draws twice, because Verilator evaluates the arguments
  of a call and the operands of an expression from right to left and the team's simulator
  from left to right. The intake driver, the memory models and the ring master wait for the
  inactive region of their edge, so they always see what the test sequence did on it.
  Before these changes the port traces of all twelve runs differed between the two
  simulators, and ``clear_then_read_quads_per_cycle`` was 0.960 in Verilator and 1.466 in
  the team's simulator. On the bench of commit c55add6 the twelve runs gave the same port
  traces in both (205,418 transfers, compared with a monitor kept outside the repository).
  Later additions to the runs were not compared in this way. The sign-off command's
  bench check (``signoff run signoff/esinor_top.toml --only design,bench``) gives
  ``clear_then_read_quads_per_cycle`` 1.444. Its gate-level runs at each level
  (``signoff run signoff/NAME.toml --only gatesim``) give the same value and every other
  figure of the RTL on the synthesized and routed netlists, from three random starts and
  from all ones. The figure follows the random traffic closely, and ``+seed=2`` to
  ``+seed=5`` give 0.881 to 1.061 in the team's simulator. Other simulators, and process
  orders that neither of the two chooses, were not tried.

Status
======

The reference model's own tests pass (the model's pytest run, 70 tests). The three
protocol model runs of ``make model`` pass (``messages_two_ways``, 1,051,728 states in
17 s; ``messages_one_way``, 7,110,216 states in 114 s; ``pipeline``, 995,139 states in
132 s), and ``make model-faults`` caught all 17 seeded faults.

The testbench runs in Verilator. On the first complete RTL every run failed on one check
only, the bound on ``ring_in_ready`` after a reset: the interface specification then gave
five ``ring_clk`` cycles, and the block takes seven. The bound was derived again from the
reset controller and is now eight cycles. The latest bench run is the sign-off command's
bench check of the top (``signoff run signoff/esinor_top.toml --only design,bench``) on
the RTL and bench of commit 82ebbf2. All twelve runs pass, in 24.7 s of simulation
together, with these figures:

========================  ====================================================================================================
Run                       Figure
========================  ====================================================================================================
``+test=workload``        ``quads_per_cycle`` 2.000, ``issue_per_cycle`` 1.000
``+test=latency``         ``latency_cycles`` 10, ``w_latency_cycles`` 12. Then, in every metadata set of every channel, a hit sent after queued lookups of its set have drained, whose latency must equal the plain hit's exactly
``+test=random +seed=1``  ``random_quads_per_cycle`` 0.962
``+test=hotspot``         ``hotspot_quads_per_cycle`` 0.512, ``tile_two_channels_quads_per_cycle`` 1.026,. Full rate from 1,000 cycles after one metadata miss in each channel while both lanes stream hits: at least 1.98 quads and 0.99 addresses a cycle in every channel over 2,000 cycles
                          ``tile_one_channel_quads_per_cycle`` 0.515, ``expansion_quads_per_cycle`` 0.210
``+test=misses``          ``clear_then_read_quads_per_cycle`` 0.960
``+test=hazards``         ``bucket_wait_cycles`` 258, ``bucket_write_wait_cycles`` 267
``+test=axi_stress``      ``closed_row_wait_cycles`` 105 (worst of four rounds)
========================  ====================================================================================================

Of the project's own scripts, the scan shift simulation passes on the placed netlists of
the swizzler, the channel and the whole top (seven chains), and the Vt-mix script reads
11.5% SLVT on the placed design. The four-state simulation first failed: ``axiC_wlast``
stayed unknown after reset, because the W skid queue loaded it from a flop without reset.
That flop now takes the reset, and the check passes. The starvation hold was also found to
pick the lowest-numbered starving entry rather than the oldest, and to hold older accesses
too. It now picks the oldest and holds only younger accesses, which a unit run of the
channel shows.

Line and branch coverage pass at each partition with no exclusion: 100% of lines and 98.9%
of branches for the channel and 99.1% and 98.8% for the swizzler, in their whole sign-off
runs.

The sign-off command's mutant check first could not judge the RTL: with no mutant on, nine
of the eleven runs failed on its own reading of the RTL, because two writes to a part-select
with a variable base were read as writes to slot 0 only. Both writes are now decoded by
slot. The check then caught 24 of 30 mutants over all modules (bar 26) and 17 of 20 in
control logic. Directed sequences in the ``axi_stress`` and ``misses`` runs took that to 28
of 30 and 19 of 20. The two survivors over all modules are a copy of the last-pick bucket
that every group loads with the same value, and the reset controller's drain counter, whose
shortening only makes ``ring_in_ready`` rise earlier within its bound. The control
survivor, a replay condition of the metadata lookup queue, has no port-visible effect that
the runs found.

A later draw of 30 mutants over the channel's modules alone caught 23, three short of the
26 needed, with 20 of 20 in control logic. Yosys unrolls the loops, so a mutant inside a loop
acts on one index, and the sign-off's mutated netlist names it. Five of the seven survivors
are now caught when each is switched on by hand in a copy of the RTL, in Verilator with
random initial values. The sign-off command's own mutant runs start every register at all
zeros or all ones. The channel's whole sign-off run
at RTL freeze (run record *Whole sign-off run of the channel*) then caught 27 of 30 and 20
of 20 with these sequences. The ``+test=hazards`` run has since gained two more sequences
(two accesses starving at once in different buckets, and a write inserted on the edge
where the older read of its tile issues). With them the channel's mutant check on the RTL
and bench of commit 82ebbf2 (``signoff run signoff/esinor_channel.toml --only mutants``)
caught 29 of 30 and 20 of 20.

============================================================  ================================================================================================================================================
Survivor                                                      Sequence that catches it
============================================================  ================================================================================================================================================
Entry 2 is old at two age ticks instead of three              ``axi_stress``: the closed-row read takes entry 2, and in four rounds 8 cycles apart in the age tick it must not leave before 65 cycles
Forced overlay drain matches overlay word 2 of the other way  ``misses``: a dirty victim whose set's other way has three changes waiting in the overlay. The victim's write-back carries the other line's word
Recency bit of set 0 loaded on the wrong cycles               ``misses``: the least recently used line of every set is the victim, so each of three lines per set is fetched once
Entry 30's dependency column kept in a new row                ``hazards``: a write is picked from entry 30 on the edge where a second write to its tile is inserted, and the second write then never issues
Starvation hold of a write in entry 15 holds writes           ``hazards``: a write parked in entry 15 waits on reads of its bucket, and its wait goes from 267 to 1,267 cycles against a bound of 340
Reserved state 3 resolved as expanded                         None. No port can see it (below)
============================================================  ================================================================================================================================================

Two survivors of that draw were taken to have no outcome at the ports that the
specification decides. One keeps reloading the starvation hold from the oldest starving
entry while a hold is active, which differs only when an entry older than the held one
starts to starve, or when a held write may not issue because the W queue is full. The
``+test=hazards`` run now catches it in the check on commit 82ebbf2.

The other is the one survivor of that check, and no port can see it. It resolves the
reserved state 3 as expanded instead of compressed in the register that carries the
resolved state from the metadata cache to the window (``u_meta.resolve_state_q``). In the
op and state table of the interface specification, a compressed or reserved tile differs
from an expanded one only when a WRITE reaches it. The tile then becomes expanded, which
dirties its metadata line and shows in the line's write-back, while a WRITE to an expanded
tile changes nothing. A READ is an AXI read with status MEMORY in both states, a CLEAR
clears both, and no ``rsp`` field or register reports a tile's state. The metadata cache
decides the new state, and whether it changed, from the stored two-bit code before 3 is
mapped to compressed, so the mutant cannot reach that decision. The mapped state goes only
to the window, which stores it in the entry and compares it with clear alone, to choose
between a memory access and a ``rsp`` answer or an expansion. Compressed and expanded both
compare unequal.

State 3 is common in the runs, because metadata that no sequence presets starts with random
codes, and the ``+test=tiles`` run resolves it in all four channels. The mutant meets every
check of its compressed and reserved sequence. The reads go to memory and return status
MEMORY, the WRITE is a quad write, and after the flush each metadata line holds expanded
for the written tile and 3 for every reserved tile left alone. We switched the mutant on
by hand in a scratch copy of the RTL, outside the repository, to confirm this.
The channel's bench check on that copy (``signoff run signoff/esinor_channel.toml --only
bench``) passed all twelve runs with the same figures as without the mutant. A full trace
of the ``+test=tiles`` run with and without it differed in 21 of 5,914 traced nets, all of
them the resolved state and the window's per-entry copies of it in the four channels.
Every port of the top and of each channel was the same in every cycle. The sign-off
command's proof of the mutant did not finish within its time limit, so it stays a
survivor. The channel's mutant check on commit eafede3, whose RTL and bench are those of
82ebbf2, again caught 29 of 30 and 20 of 20, with this survivor alone.

The swizzler's own draw caught 28 of 30 and 19 of 20 in its whole sign-off run (run record
*Whole sign-off run of the swizzler*). Its three survivors lie in the register block: a
descriptor write whose case item for the low depth base is stuck, the saturation bit of the
drop counter (reaching it takes 65,536 dropped requests), and one bit of a layout
register's load condition. The ``+test=registers`` run was written for them, and the
swizzler's mutant check on the RTL and bench of commit 82ebbf2 (``signoff run
signoff/esinor_swizzler.toml --only mutants``) caught 30 of 30 and 20 of 20. All three
former survivors were in its draw, and the ``+test=registers`` run caught each of them.

The dirty-victim sequence first failed on every channel as a hand run
(``+test=dirty_victim``): a read that missed with both ways of its set dirty made 30 of 32
following hits to other sets wait for its fill. The hits lost their way to the victim's
write-back read and were queued behind the miss, and a queue head replaying ahead of a new
lookup queued that lookup behind it as well. With lookups now served before miss-table
work and a new lookup of an unqueued set taking the tag compare before the head, all 32
hits issue ahead of the missing read, at full rate and with the fill held 200 cycles. The
sequence now ends the ``+test=misses`` run, because the sign-off command takes twelve runs
at most. On the RTL before the fix, that run fails with 30 waiting hits on each channel.

The fix moves three bench figures: ``random_quads_per_cycle`` rises from 0.962 to 1.089,
``expansion_quads_per_cycle`` from 0.210 to 0.235 and ``bucket_wait_cycles`` from 258 to
298, and the runs that report them pass (run record *Dirty-victim fix through the channel's
layout*). It also weakened the misses run. The channel's mutant check on the fixed RTL
(``signoff run signoff/esinor_channel.toml --only coverage,mutants``) still passed, with 26
of 30 and 19 of 20, but it had four survivors that the same check on commit 82ebbf2 did
not have. The misses run had caught three of them with sequences timed for the old port
order, and the fourth is new logic of the fix. Each now has a sequence of its own in the
misses run, written for the new port order:

================================================================  ==========================================================================================================================================================================================
Survivor                                                          Sequence that catches it
================================================================  ==========================================================================================================================================================================================
Forced overlay drain matches overlay word 2 of the other way      Five changes to line N fill overlay words 0 to 4, a miss evicts V from the other way of N's set, and hits to way 1 in other sets keep N's words in the overlay. V's write-back carries N's word, and N loses its change
Queue head entering an empty queue waits for no idle cycle        96 hits to other sets follow a read that misses with a clean victim. The head takes the tag compare ahead of a hit after 63 cycles, and 4 of the 96 hits wait for the fill on every channel
Same-victim compare of miss-table entry 0 loses bit 2 of the set  A dirty line of set 20 is evicted into entry 0 and read again right behind the miss, with B held back 300 cycles. Its fill goes out before the B of its write-back
Way 1 grant asks for overlay room for reads instead of writes     Eight changes to way 0 lines fill the overlay, while reads alternate between a cleared word and an expanded word of a way 1 line. A read beside the urgent drain of way 0 skips its macro read and takes the state of the word read before
================================================================  ==========================================================================================================================================================================================

The old sequence for the forced drain kept N's words in the overlay with reads of N. Those
reads are in the missing line's set, so they now wait behind the miss in the lookup queue,
and N's words drain in the cycles they leave idle. In a trace of the new sequence four of
N's five words are still in the overlay when V's drain starts, and two when reads of N
take the place of the hits to other sets. The rule that the queue head follows after
entering an empty queue was stated only in the RTL. It is now written into the design
specification (*Metadata cache and tile state*), and the 96 hits are checked against it.

Each sequence was first seen to fail in a scratch copy of the RTL with its mutant
switched on by hand at the loop index that the mutated netlist names (overlay word 2,
miss-table entry 0, way 1), and to pass without it. The channel's mutant check on the RTL
and bench of commit 709f529 (``signoff run signoff/esinor_channel.toml --only mutants``)
then caught 29 of 30 and 20 of 20, with all four in the misses run. Its one survivor is the
reserved state resolved as expanded in the window's copy of the state, described above.
The top's bench check on the same commit (``signoff run signoff/esinor_top.toml --only
bench``) passes all twelve runs with unchanged figures. The misses run now simulates 58 us
instead of 50 us, and the twelve runs took 28.0 s together in the mutant check's own runs
without a mutant.

The whole sign-off runs of the release layout (run record *Release sign-off runs*) repeat
these results: the channel's own draw catches 29 of 30 and 20 of 20, and the swizzler's 30 of
30 and 20 of 20. The top draws its mutants from every level, and its check there passed at 27
of 30 and 20 of 20. Its three survivors were traced afterwards:

==========================================================  ==================================================================================================================================================
Survivor                                                    Sequence that catches it
==========================================================  ==================================================================================================================================================
Forced drain of overlay word 7 in channel 2 loses bit 7     ``misses``: a dirty victim in set 21 whose change waits in the last overlay word, on every channel. Its write-back must carry the cleared tile
Drain count of the ring crossing decrements 30 to 14        ``resets``: core resets alone at four phases of ``ring_clk``, and a monitor on the earliest rise of ``ring_in_ready`` after the later reset ends
Entry 9 of channel 0 compares with the last-pick copy 0     None. No port can see it (below)
==========================================================  ==================================================================================================================================================

The overlay key holds the way, the set and the word, so its bit 7 is the top bit of the set.
The misses run held a victim's change in the last overlay word only in set 5, so the compare
of that bit was never made with the bit high on any channel. A fourth round of the victim
drain, after a flush, now repeats the set 5 case in set 21 on every channel. With the bit
stuck at 0 in channel 2, the victim's change stays in the overlay and its write-back lacks
the cleared tile (metadata line 0x3_5005_3580 in the run's final compare).

The drain count keeps the core side of the ring crossing idle for 31 cycles after a reset
(design specification, *Resets*), and the mutant shortens that to 15. After a ring reset
the handshake lasts longer than either count, so only a core reset that ends last shows the
difference, and then only in time. Every node was in reset, so no response from before the
reset is left to leave late, and the interface specification bounds the rise of
``ring_in_ready`` from above alone. The resets run now times that rise against the
specification's lower bound, which is 32 ``clk`` periods for the synchronizer and the 31
idle cycles, plus two ``ring_clk`` periods for the ring side (46.67 ns). It adds four core
resets alone at the power-up length, at four phases of ``ring_clk``, so that the handshake
ends inside the reset and the count alone decides. The design's earliest rise in the run is
50.15 ns, and the mutant's rises at 37 to 45 ns fail it nine times. Writing this check also
showed a weakness of the bench's ring model: it dropped packets accepted just after a reset
only if an older packet was still in flight when the reset fell, and otherwise expected
responses that the specification says are lost. The original RTL passed only because its
timing kept that case away. The model now drops them after every reset.

The third survivor cannot be seen at any port. The window keeps four copies of the
last-pick bucket (``group_bucket_q``), one for each group of eight entries, and every copy
loads ``pick_bucket`` at every clock edge with no reset and no enable. The mutant makes entry
9 of channel 0 compare its bucket with the copy of group 0 instead of group 1, so it can act
only before the first clock edge, while the copies hold their power-up values. The sign-off's
mutant runs start every register at all zeros or all ones, where the copies are equal. The
top's twelve runs of the sign-off's mutated netlist gave the same trace at every port with
and without the mutant, from all zeros, all ones and a random start, and the same trace
comparison did see a caught mutant. From a random start the mutant after its first edge is
the unchanged design from another start state, and the channel reset that follows removes
that start as it removes any other. The equivalence checker, run by hand on the window
alone, proved the mutated window equal to the original from any start state followed by one
cycle of ``rst_sync_n`` low, and the same job found the difference in a window with bit 0 of
entry 9's bucket compare inverted. These runs are not part of the project's checks. The
survivor stays, because the sign-off's own proof runs out of memory on the whole top.

Each new sequence was seen to fail on the sign-off's mutated netlist with its mutant on,
and to pass with it off. The top's mutant check on each branch (``signoff run
signoff/esinor_top.toml --only mutants``) caught 28 of 30 and 20 of 20 with either sequence
alone, and every bench run at each level passes with unchanged figures. The misses run now
simulates 60 us and the resets run 11 us. The release runs of commit 5c159b1 (run record
*Second release sign-off runs*) caught 29 of 30 and 20 of 20 in the top's draw, with the
window's bucket compare as its one survivor. The swizzler's draw caught 30 of 30 and 20 of 20.
The channel's draw caught 28 of 30 and 20 of 20. Its second survivor sticks bit 1 of the
resolved state at 0 where the window stores it, which turns compressed into expanded in the
window's copy. The argument above for the reserved state holds for it too, since the window
compares that copy with clear alone. The sign-off's proof showed it equivalent in the first
release run, in 22.3 s of CPU time against a limit of 30 s, and did not finish within the limit
in this one.

The release runs of release 1.1 (commit 6539ab9, run record *Third release sign-off runs*) ran
the same locked testbench on the new layouts. The channel's draw caught 29 of 30 and 20 of 20,
with the reserved state as its one survivor, and proved the stuck bit 1 equivalent again. The
swizzler's draw caught 30 of 30 and 20 of 20, and the top's 29 of 30 and 20 of 20, whose
survivor was again not tried for equivalence because the command's Yosys run ran out of memory.

Release 1.2 gives every random process of the testbench its own generator (see *Not
checked*), which changes the traffic of every random run. The whole sign-off runs of its
layouts (run record *Production scan chains and spare cells*) pass every bench run at each
level with these figures: ``random_quads_per_cycle`` 1.014, ``expansion_quads_per_cycle``
0.215, ``clear_then_read_quads_per_cycle`` 1.444, and the others as before. The channel's draw
caught 29 of 30 and 20 of 20, with the reserved state as its one survivor, the swizzler's 30
of 30 and 20 of 20, and the top's 29 of 30 and 20 of 20, whose survivor is again the window's
bucket compare. With the new traffic the mutant that drops the reset of the AW queue's valid
flags survived in the channel's draw: the old traffic had writes issuing in the cycles after
``rst_n`` fell by chance. The resets run now holds writes at a low ``awready`` in every
channel while the core reset falls, and the mutant then keeps ``awvalid`` high past the check
that the ports are idle in reset. Coverage stands at 100% of lines and 98.9% of branches in
the channel and 100% and 99.0% in the top's runs.

Release 1.4 gates the AXI valids with ``rst_n``, so a valid that a missing reset leaves high is
no longer seen while ``rst_n`` is low, and the check above lost the AW queue's mutant again. Its
whole channel run (run record *Wait queue rate and AXI valids in reset*) caught 28 of 30 and 18
of 20. The reset case now also runs with the readies raised as the reset reaches the channel,
and a hit after queued lookups of its set have drained must keep the plain hit's latency, which
catches a per-set count that misses a decrement. With both, the release run's channel draw
(run record *Fifth release sign-off runs*) caught 28 of 30 and 19 of 20. Survivors 21 and 30 change only the
window's copy of a compressed or reserved state, as above. Survivor 100 lets the wait queue's
empty flag ignore its two registers. The flush's last step also waits for an empty window, and
every queued lookup holds a window entry, so no port sees it. The queue's unit test fails on it
(``empty 1 with 1 records held``). The top's draw caught 29 of 30 and 20 of 20, and its bucket compare
survivor was again not tried for equivalence.

The open-row table's valid bits (``open_valid_q`` in the window) are seen at the ports only
through the pick order, and only where no pick to a bank falls between the pick that opened
its row and the insert of a read of that row. Every pick refreshes the row-hit bits of the
entries of its bank, and the other runs insert their row hits right after picks to the same
bank, so a fault that keeps the valid bits clear outside reset (the reset condition of
``open_valid_q`` inverted) passes all other eleven runs and the other sequences of
``+test=axi_stress``. The open-row case of that run (*Runs*) opens row 12 in all 16 banks of
a channel, then holds ``arready`` low while four closed-row reads of other banks fill the
port's address queue, inserts a closed-row read and a younger open-row read in each of eight
banks, and raises ``arready``. The eight open-row reads must issue before any of those
closed-row reads, and back to back. The case passes on the design in the team's simulator,
and fails in every channel with that fault switched on by hand in a scratch copy of the RTL
outside the repository (``a closed-row read issued in place 4, ahead of a younger read of its
bank's open row in place 19``). It also fails with the table's valid bits written 0 at the
pick, and with the inserted entry's row-hit bit taken from the last pick alone. The top's
bench, coverage and mutant checks (``make bench``) on the RTL of commit f23a3f1 with this
case pass all twelve runs in Verilator, with the same places in the case as in the team's
simulator and every bench figure unchanged, at 100% of lines and 99.3% of branches, and
caught 29 of 30 and 20 of 20 mutants, the window's bucket compare again the one survivor.
The channel's check (``signoff run signoff/esinor_channel.toml --only
lock,design,bench,coverage,mutants``) on the same RTL and bench passes at 100% of lines and
99.1% of branches, and caught 28 of 30 and 19 of 20 mutants, with the three survivors of the
release 1.4 draw described above.

The first flat timing run on a complete layout met setup at both corners and missed hold
by 6.8 ps at the fast corner on the swizzler's intake, which led to the hold rebudget in
the budget record. Flat timing of the layout at RTL freeze (run record *Flat timing at RTL
freeze*) then passed in both modes at both corners, with +4.9 ps of setup and +9.8 ps of
hold at worst. The clock checks of the sign-off command pass at every level, the top's in
its first whole run (run record *First whole sign-off run of the top*).

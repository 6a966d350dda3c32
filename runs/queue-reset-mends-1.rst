Wait queue rate and AXI valids in reset
=======================================

Two faults were seen at the ports of ``esinor_top``, in release 1.2 and in the 1.3 change alike.
After one metadata miss, the whole block fell to half rate for as long as traffic kept coming,
and the AXI valids stayed high for up to five ``clk`` edges while ``rst_n`` was low. Both were
mended in the channel's RTL, and the channel and the top were laid out again from synthesis
with FILL_ERROR in the RTL. The swizzler is unchanged and its layout came out byte for byte as
before.

Half rate after a miss
----------------------

The metadata wait queue marked its head register empty in the cycle after a pop and refilled it
at the end of that cycle, so it released one lookup every second cycle. A new lookup of a set
that already has a lookup queued must queue too. Once any lookup of a streamed set was queued
(for example in the cycle in which miss-table work that had waited 63 cycles took the way), each
later lookup of that set queued behind it, the queue never emptied, the window of that channel
filled, its credits ran out and the top's stop rule held both lanes. The fix is a next register
behind the head, which serves as the head in the cycle after a pop, while the store refills one
register a cycle. The queue now releases one lookup every cycle.

The ``+test=hotspot`` run gained the case: two lanes stream hits of group 0 at 2.0 quads a cycle,
one depth read of another group misses in channel *c*, and the rates are measured over 2,000
cycles from 1,000 cycles after the miss, for *c* = 0 to 3. On the RTL before the fix::

   BENCH FAIL [cycle 11113] after one metadata miss in channel 0 the block ran at 1.000 quads a
   cycle, addresses a cycle 0.500 0.500 0.500 0.500 in channels 0 to 3 over 2000 cycles

and on the fixed RTL::

   miss recovery, channel 0, tile 848: from 1000 cycles after the miss 2.000 quads a cycle,
   addresses a cycle 1.000 1.000 1.000 1.000 in channels 0 to 3 over 2000 cycles

A unit test of the queue against a reference queue (``make unit``) fails 40 of its 44 runs on
the old queue (``rate: 500 pops in 1000 cycles with a backlog``) and passes on the new one
(``1000 pops in 1000 cycles``). Two broken copies of the new queue, one that refills the next
register instead of the head after a pop and one that shows the head register in the cycle
after a pop, fail it with records released twice.

Valids in reset
---------------

The valid flops of the AR, AW and W queues clear only when ``rst_sync_n`` arrives, after the
two-flop synchronizer and the reset pipeline. Each channel now takes the raw ``rst_n`` on a pin
beside ``rst_sync_n`` and ANDs it into the three valids at its port. The ``+test=resets`` run
drops ``rst_n`` at a random phase while every channel holds AW, W and AR at low readies, and the
bench's AXI checker fails any rising edge with ``rst_n`` low and a valid high, in every run. On the
RTL before the fix every channel showed a valid at 5 of 36 such edges::

   BENCH FAIL [cycle 12651] channel 0: a valid was high at 5 of 36 rising clk edges while rst_n
   was low, AXI asks for none

The path has no clock. The first channel layout bounded it to 150 ps from the pin, which leaves
125 ps once the setup uncertainty is taken off a maximum delay that ends at a port. After the
tree it missed by 50.5 ps:

.. code-block:: text

   rst_n (in)                           14.5   14.5
   input8291/Y (BUFx6f_ASAP7_75t_SL)    25.1   39.6
   rebuffer144/Y (INVx6_ASAP7_75t_SL)   21.2   60.8
   rebuffer9711/Y (INVx6_ASAP7_75t_SL)  43.0  103.8
   _058397_/Y (AND2x2_ASAP7_75t_SL)     41.5  145.3
   output8738/Y (BUFx3_ASAP7_75t_SL)    27.4  172.7
   axi_wvalid (out)                      2.9  175.5
   data required time                        125.0    slack -50.5

The pin sits on the west edge with the resets, and the valid ports on the east edge, about
200 um away. Repair took the path to 125.2 ps at the final stage (-0.2 ps, ``mend-ch1``). The
bound became 200 ps in the channel and 400 ps from the top's pin to its twelve valid ports. The
next channel layout (``mend-ch2``) gives 148.4 ps through the same structure (+51.6 ps at the
final stage), and the top (``mend-top1``) 358.9 ps to ``axi3_awvalid``: six repeaters from the
north pin to channel 3's west pin (189 ps), the channel's arc (147 ps) and the port buffer.

Both levels first listed the new path as a crossing of scheme ``other``. The sign-off's crossing
check found no crossing on it, since it ends at ports and reaches no register, and failed both
entries (``matches no crossing that an earlier entry has not taken``). The entries were removed.

The channel's mutant check then left a copy of the AW queue whose valid misses the core reset.
It shows only when the ready is low at the reset's first edge in the channel and high after it,
and the bench's memory held its readies low during reset. The reset case now also runs with
the readies raised as the reset reaches the channel, and fails such a copy of the AR, AW or W
queue (``awvalid 1 ... at edge 1 after rst_n rose ... the core reset left a queued address or W
beat``).

Layout and whole runs
---------------------

==================================  ======================  ======================
Figure                              Release 1.2             This layout
==================================  ======================  ======================
Channel, flow setup / hold          +24.1 / +7.5 ps         +7.4 / +6.2 ps
Channel, sign-off setup / hold      +30.2 / +7.0 ps         +12.5 / +6.2 ps
Channel, ``rst_n`` to valids        none                    148.4 ps (+45.4 ps)
Top, flow setup / hold              +27.7 / +7.6 ps         +10.7 / +8.3 ps
Top, sign-off setup / hold          +25.8 / +7.6 ps         +6.9 / +8.4 ps
Top, ``rst_n`` to valid ports       none                    +32.2 ps at sign-off
Swizzler, sign-off setup / hold     +10.8 / +6.4 ps         +10.8 / +6.4 ps
Channel scan flops, longest chain   16,685, 982             16,735, 985
Cells as routed, chip               323,617                 326,905
Hold buffers, chip                  4,232                   6,309
SLVT share, chip                    14.7%                   16.3%
Channel power, workload, TT         53.1 mW                 54.4 mW
Channel static drop, VDD / VSS      0.79% / 0.79%           0.79% / 0.79%
Top static drop, VDD / VSS          1.21% / 1.28%           1.24% / 1.31%
Power, workload, TT                 240.1 mW                245.3 mW
==================================  ======================  ======================

The channel's worst setup path is now the AXI ``wready`` input into the W queue's read pointer
(+12.5 ps at sign-off), which the mend does not touch. The flow's placement differs from
release 1.2 across the whole partition, since synthesis of the changed RTL renames and moves
most cells. The chip's hold buffers rose from 4,232 to 6,309, with 1,277 in each channel, 511
of them on the ``axi_rdata`` inputs (``make cell-breakdown``). The channel's 50 new registers are
the next register (48 bits and its valid) and the FILL_ERROR flag.

The whole sign-off runs of the channel, the swizzler and the top, one at a time, ended in
``SIGNOFF PASS`` with ``--record``. The top's worst setup path runs from ``axi2_wready`` to the
channel's pin (+6.9 ps), against +25.8 ps in release 1.2. The channel's own worst path starts at
the same input (``axi_wready`` into the W queue's read pointer, +12.5 ps), so its view asks more
of that pin than the 1.2 channel's did. The channel's mutant draw caught 28 of 30 and 18 of 20. Survivors 21 and 30 change
only the window's copy of a compressed or reserved state, which is compared with clear alone
(verification plan, *Status*). Survivor 100 lets the queue's empty flag ignore the two
registers. The flush's last step also waits for an empty window, and every queued lookup holds
a window entry, so no port sees it, while the queue's unit test fails on it. Survivor 101 is the
AW queue copy above, whose test followed the run. The top's draw caught 29 of 30 and 19 of 20.
Its survivor 0 is the window's last-pick bucket compare of release 1.2, whose proof the command
again could not run (yosys ended with -9). Survivor 109 misses the decrement of one set's count
of queued lookups when one leaves the queue as another enters. With the queue at full rate that
costs two cycles of latency and no rate, and ``+test=latency`` now checks that a hit after
queued lookups of its set have drained keeps the plain hit's latency, which fails such a copy
in any of the 32 sets. The release run's draws caught both (run record *Fifth release sign-off
runs*): 28 of 30 and 19 of 20 in the channel, 29 of 30 and 20 of 20 at the top.

The bench's own figures moved with the queue: ``expansion_quads_per_cycle`` from 0.215 to 0.245
and ``random_quads_per_cycle`` from 1.014 to 1.099, both runs with metadata misses.

Not checked
-----------

Gate-level simulation with delays, so the 0.4 ns that the constraints allow the reset path is
checked by timing alone. The latency of lookups that stay queued behind a miss while the
stream continues, which the hotspot case does not measure.

Third release sign-off runs
===========================

These are the release runs of release 1.1, made from a clean checkout of commit 6539ab9 with an
empty build folder, by one call of ``make signoff SIGNOFF_FLAGS="--release -j 14"``. The call
built every level from synthesis to GDS, then ran the sign-off of the channel, the swizzler and
the top one at a time, each with the release bars, and ended with the project's own checks. The
commit carries the area recovery of run record *Area recovery* and the record that runs of the
same layouts wrote into ``runs/signoff.csv`` (the channel's and the swizzler's whole runs, and
the top's timing, size, placement, routing, power and levels checks). Each release run compared
its figures with that record and the limits with the lock, which now also holds the testbench.
The synthesis netlists and the route and final DEFs of every level came out byte for byte the
same as in the build that wrote the record.

The call took 121 minutes on 15 cores, about 50 of them in the channel's run and 45 in the top's.

Release runs
------------

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS esinor_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS esinor_swizzler: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS esinor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   4 passed, 0 failed

=========================  =====================  =====================  =====================
Figure                     Channel                Swizzler               Top
=========================  =====================  =====================  =====================
Setup / hold slack         +16.0 / +6.1 ps        +26.1 / +6.6 ps        +15.7 / +6.3 ps
Lines / branches covered   100% / 99.1%           100% / 100%            100% / 99.2%
Mutants, all / control     29 of 30 / 20 of 20    30 of 30 / 20 of 20    29 of 30 / 20 of 20
Static drop, VDD / VSS     0.79% / 0.79%          0.52% / 0.41%          1.22% / 1.30%
Power, workload, TT        53.9 mW                14.7 mW                242.5 mW (own 12.3)
=========================  =====================  =====================  =====================

The channel's one survivor is the reserved state resolved as expanded in the window's copy,
which no port can see (verification plan, *Status*). Bit 1 of that copy stuck at 0, the second
survivor of release 1.0, was proved equivalent in this draw. As in release 1.0, the command's
proof of the top's survivor stopped when its Yosys run ran out of memory (``yosys exited with
-9``), so that mutant was not tried for equivalence. The levels check read the channel's and the
swizzler's release runs of the same call.

Release 1.0 against 1.1
-----------------------

Figures of release 1.0 are those of run record *Second release sign-off runs* and of ``make
cell-breakdown`` on its layout. Cell area is the sign-off's figure, as a share of the core.

=======================================  ============================  ============================
Figure                                   Release 1.0                   Release 1.1
=======================================  ============================  ============================
Sign-off setup / hold, channel           +21.1 / +9.8 ps               +16.0 / +6.1 ps
Sign-off setup / hold, swizzler          +19.6 / +7.0 ps               +26.1 / +6.6 ps
Sign-off setup / hold, top by views      +22.7 / +4.1 ps               +15.7 / +6.3 ps
Flat setup / hold, slow                  +14.2 / +22.6 ps              +10.7 / +19.3 ps
Flat setup / hold, fast                  +177.3 / +2.8 ps              +179.6 / +6.5 ps
Cells as routed, chip                    347,969                       319,943
Synthesized                              288,170                       273,965
Removed after synthesis                  -11,107                       -8,211
Scan enable tree                         2,982                         3,069
Port buffers                             10,197                        10,197
Setup repair                             37,275                        31,431
Slew and length repair                   904                           342
Hold buffers                             15,664                        5,265
Clock tree                               3,187                         3,124
Tie cells                                697                           761
SLVT share, chip                         13.0%                         12.6%
Static drop, channel VDD / VSS           0.79% / 0.79%                 0.79% / 0.79%
Static drop, swizzler VDD / VSS          0.51% / 0.40%                 0.52% / 0.41%
Static drop, top VDD / VSS               1.45% / 1.30%                 1.22% / 1.30%
Cell area, channel                       12,112 um2 (58.5%)            11,931 um2 (57.7%)
Cell area, swizzler                      4,680 um2 (76.8%)             4,565 um2 (74.9%)
Cell area, top                           7,068 um2 (5.7%)              5,964 um2 (4.8%)
Power, channel                           53.9 mW                       53.9 mW
Power, swizzler                          15.1 mW                       14.7 mW
Power, top's own logic                   25.0 mW                       12.3 mW
Power, block                             255.5 mW                      242.5 mW
=======================================  ============================  ============================

Flat setup at the slow corner fell from +14.2 to +10.7 ps, on a channel's metadata macro input,
and flat hold rose from +2.8 to +6.5 ps, now at a scan input inside the swizzler. The top's own
power halved with the clock gates of the credit FIFOs and crossbar queues.

Project checks
--------------

``make checks`` ended the call and passed: reset from X, scan shift at every level with the chain
order of the layout, the Vt mix, flat timing and the clock trees.

.. code-block:: text

   mode   corner  check  instance    worst_ps  worst_endpoint
   func   slow    setup  u_channel0  10.7      u_channel0/u_meta.g_way[0].u_ram.u_macro/wd_in[3]
   func   fast    hold   u_swizzler  6.5       u_swizzler/u_regs.u_node.outgoing_q[37]$_DFFE_PP_/SI

Not run or not judged
---------------------

- The DRC of each level judges a sample of windows, as the sign-off command does by default.
- The record of the top was written by runs of its timing, size, placement, routing, power and
  levels checks, not by a whole run. The other checks of the top were first judged by this call.

Fifth release sign-off runs
===========================

These are the release runs of release 1.4, made from a clean checkout of commit 514c988 with an
empty build folder, by one call of ``make signoff SIGNOFF_FLAGS="--release -j 14"``. The call
built every level from synthesis to GDS, then ran the sign-off of the channel, the swizzler and
the top one at a time, each with the release bars and the record of run record *Wait queue
rate and AXI valids in reset*, and ended with the project's own checks. The synthesis netlists
and final DEFs of every level came out byte for byte the same as in the build that wrote the
record, and the swizzler's as in release 1.2.

The call took 104 minutes on 15 cores, about 48 of them in the channel's run and 37 in the
top's.

Release runs
------------

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS esinor_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS esinor_swizzler: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS esinor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   4 passed, 0 failed

=============================  =====================  =====================  =====================
Figure                         Channel                Swizzler               Top
=============================  =====================  =====================  =====================
Setup / hold slack             +12.5 / +6.2 ps        +10.8 / +6.4 ps        +6.9 / +8.4 ps
``rst_n`` to the valids        +45.4 ps of 200 ps     none                   +32.2 ps of 400 ps
Lines / branches covered       100% / 99.1%           100% / 100%            100% / 99.3%
Mutants, all / control         28 of 30 / 19 of 20    30 of 30 / 20 of 20    29 of 30 / 20 of 20
Static drop, VDD / VSS         0.79% / 0.79%          0.46% / 0.56%          1.24% / 1.31%
Power, workload, TT            54.4 mW                14.7 mW                245.3 mW
=============================  =====================  =====================  =====================

Against release 1.2 the channel's sign-off setup fell from +30.2 to +12.5 ps and the top's from
+25.8 to +6.9 ps. The new worst paths run from the AXI ``wready`` input into the W queue's read
pointer in the channel, and from ``axi2_wready`` to that pin at the top. Neither passes through
the wait queue or the reset gate. The channel was placed afresh from a netlist in which most
cells have new names, and its setup repair took another course. Both figures are outside the
record's band against release 1.2, which is why the record was written again from the whole
runs of these layouts before this call.

The bench's tests of both faults passed at every level, on the RTL and on the synthesized and
final netlists. The channel's survivors are the window's copy of a compressed or reserved
state (two mutants) and the wait queue's empty flag, which the queue's unit test catches
(verification plan, *Status*). The top's one survivor is the window's bucket compare of earlier
releases, and the command's proof of it ran out of memory again (``yosys exited with -9``).

Project checks
--------------

The same call's ``make checks`` passed every step: the unit tests (62 runs, the wait queue's
44 among them), the four-state reset simulation, the shift simulation of every chain at each
level (channel chains of 984 and 985 flops), the Vt mix (SLVT 16.3% of the chip's cells,
channel 16.5%, top 21.8%), the clock trees of every level, and flat timing of the whole
hierarchy:

======  ======  ==========================================  ===========================================
Mode    Corner  Worst setup                                 Worst hold
======  ======  ==========================================  ===========================================
func    slow    +5.1 ps (``u_swizzler``)                    +17.8 ps (each channel)
func    fast    +165.2 ps (top, ``axi3_awvalid``)           +6.2 ps (each channel)
shift   slow    +41.0 ps (top, ``axi3_awvalid``)            +17.8 ps (each channel)
shift   fast    +165.2 ps (top, ``axi3_awvalid``)           +6.2 ps (each channel)
======  ======  ==========================================  ===========================================

Flat hold at the fast corner fell from +6.4 to +6.2 ps, now inside every channel on a scan input
of the ring node's output register. The worst setup at the top's own endpoints is +20.7 ps at
the slow corner.

Not checked
-----------

The CI steps ran after this call, not beside it: ``.ci/run`` with an empty home folder on a
clean checkout of commit 4a9dedb, which adds only documents and this record to 514c988, gave
28 passed and 0 failed in 24 minutes. Gate-level simulation with delays was not run, so the
reset path's 0.4 ns rests on timing alone.

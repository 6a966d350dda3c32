Fourth release sign-off runs
============================

These are the release runs of release 1.2, made from a clean checkout of commit 4404dde with an
empty build folder, by one call of ``make signoff SIGNOFF_FLAGS="--release -j 14"``. The call
built every level from synthesis to GDS, then ran the sign-off of the channel, the swizzler and
the top one at a time, each with the release bars, and ended with the project's own checks. The
commit carries the scan chains of production length, the spare cells and the testbench's own
generators of run record *Production scan chains and spare cells*, and the record that whole
runs of the same layouts wrote into ``runs/signoff.csv``. The testbench is not in the lock for
this release, so the lock check compared the limits alone. The synthesis netlists and the final
DEFs of every level came out byte for byte the same as in the build that wrote the record.

The call took 104 minutes on 15 cores, about 47 of them in the channel's run and 40 in the
top's.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS esinor_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS esinor_swizzler: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS esinor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   4 passed, 0 failed

=========================  =====================  =====================  =====================
Figure                     Channel                Swizzler               Top
=========================  =====================  =====================  =====================
Setup / hold slack         +30.2 / +7.0 ps        +10.8 / +6.4 ps        +25.8 / +7.6 ps
Lines / branches covered   100% / 98.9%           100% / 100%            100% / 99.0%
Mutants, all / control     29 of 30 / 20 of 20    30 of 30 / 20 of 20    29 of 30 / 20 of 20
Static drop, VDD / VSS     0.79% / 0.79%          0.46% / 0.56%          1.21% / 1.28%
Power, workload, TT        53.1 mW                14.7 mW                240.1 mW
=========================  =====================  =====================  =====================

Against release 1.1 the channel gained 14 ps of setup at sign-off and the swizzler lost 15 ps,
both inside the record's band of 2% of the period. The swizzler's worst setup path now runs from
the row sum to the stencil line register of lane 0's address unit.
The channel's one surviving mutant is the reserved state resolved as expanded in the window's
copy, and the top's the window's last-pick bucket compare, whose proof the command could not
try for lack of memory (verification plan, *Status*).

Project checks
--------------

The same call's ``make checks`` passed every step: the four-state reset simulation, the shift
simulation of every chain at each level (85 chains at the top, through the partitions'
netlists), the Vt mix (SLVT 14.7% of the chip's cells, channel 14.7%, top 20.4%), the clock
trees of every level, and flat timing of the whole hierarchy:

======  ======  ===============  ===============
Mode    Corner  Worst setup      Worst hold
======  ======  ===============  ===============
func    slow    +5.1 ps          +18.4 ps
func    fast    +190.2 ps        +6.4 ps
shift   slow    +519.7 ps        +18.4 ps
shift   fast    +668.9 ps        +6.4 ps
======  ======  ===============  ===============

Not checked
-----------

The CI steps were run once on a clean checkout of the same commit with an empty home folder
(``.ci/run``), at low priority beside these runs: 27 passed, 0 failed.

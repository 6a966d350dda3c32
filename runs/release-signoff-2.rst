Second release sign-off runs
============================

These are the release runs of every level, made from a clean checkout of commit 5c159b1 with
an empty build folder, by one call of ``make signoff SIGNOFF_FLAGS="--release -j 14"``. The
call built every level from synthesis to GDS, then ran the sign-off of the channel, the
swizzler and the top one at a time, each with the release bars, and ended with the project's
own checks. The commit adds the bench sequences for the top's three mutant survivors to the
release layout of run record *Release sign-off runs*, whose figures ``runs/signoff.csv``
holds. Each release run compared its figures with that record and the limits with the lock.

The layouts are those of the first release runs. The synthesis netlists and the route and final
DEFs of every level came out byte for byte the same as in that checkout.

Channel and swizzler
--------------------

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3297 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS esinor_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS esinor_swizzler: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==========================  =====================  =====================
Figure                      Channel                Swizzler
==========================  =====================  =====================
Setup / hold slack          +21.1 / +9.8 ps        +19.6 / +7.0 ps
Lines / branches covered    100% / 99.1%           100% / 100%
Mutants, all / control      28 of 30 / 20 of 20    30 of 30 / 20 of 20
Static drop, VDD / VSS      0.79% / 0.79%          0.51% / 0.40%
Power, workload, TT         53.9 mW                15.1 mW
==========================  =====================  =====================

The channel's draw is the same as in the first release run, and one mutant more survives. It
sticks bit 1 of the resolved state at 0 where the window stores it, which turns compressed
into expanded in the window's copy. The window compares that copy with clear alone, so no port
can see it, as with the other survivor (verification plan, *Status*). The first run's proof
of it by property-directed reachability took 22.3 s of CPU time against the command's limit of
30 s, and this run's proof stopped at the limit with no result, so the mutant counts as a
survivor. The run used 14 cores instead of 12.

Top
---

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 867 s
   PASS  routing      6 of 6 items passed, 2216 s
   PASS  drc          3 of 3 items passed, 2534 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS esinor_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=========================  ===================  ===================
Figure                     First release run    This run
=========================  ===================  ===================
Setup / hold slack         +22.7 / +4.1 ps      +22.7 / +4.1 ps
Mutants, all / control     27 of 30 / 20 of 20  29 of 30 / 20 of 20
Lines / branches covered   100% / 99.2%         100% / 99.2%
Static drop, VDD / VSS     1.45% / 1.30%        1.45% / 1.30%
Power, workload, TT        255.5 mW             255.5 mW
=========================  ===================  ===================

The two new sequences catch the overlay key bit and the drain count, and the one survivor is
the window's bucket compare that no port can see (verification plan, *Status*). As in the first
run, the command's proof of the survivor was stopped when the machine ran out of memory
(``yosys exited with -9``), so it was not tried for equivalence. The levels check read the
channel's and the swizzler's release runs of the same call.

Project checks
--------------

``make checks`` ended the call and passed: reset from X, scan shift at every level, the Vt mix
(SLVT 13.0% of the chip's cells), flat timing and the clock trees. Flat timing is that of the
first release layout, which this call rebuilt unchanged:

.. code-block:: text

   mode   corner  check  instance    endpoints  worst_ps  worst_endpoint
   func   fast    hold   u_channel3  36149      2.8       u_channel3/u_resp.rdata_q[49]$_DFFE_PP_/D
   func   slow    setup  u_swizzler  15250      14.2      u_swizzler/g_lane[0].u_lane.u_address.stencil_line_q[33]$_DFFE_PP_/D
   func   slow    setup  top         20909      31.9      axi3_wdata[32]

The whole call took 120 minutes on 15 cores, about 55 of them in the channel's run.

Not run or not judged
---------------------

- The DRC of each level judges a sample of windows (42 of 210 in the channel, 36 of 69 in the
  swizzler, 252 of 1,260 in the top), as the sign-off command does by default.
- A first call of the same command in that checkout, with ``--record`` as well, was refused by
  the sign-off command, since a release run compares with the record and can't write it. A
  second call with ``--record`` alone stopped in the channel's exception audit when the
  machine ran out of memory, because a CI run had been started beside it. Neither reached a
  verdict. The runs above were then made from an emptied build folder.

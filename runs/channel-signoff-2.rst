Whole sign-off run of the channel
=================================

The channel of run record *Layout at RTL freeze* went through every check of the sign-off
command (``signoff run signoff/esinor_channel.toml -j 6``), with the bench sequences of the
commit after it. It took 67 minutes, most of them in the timing audit of the port budgets,
which runs one port after another (1,220 ports) in each mode.

.. code-block:: text

   PASS  slack        36 of 36 items passed      worst setup +16.9 ps, worst hold +9.9 ps
   PASS  electrical   13 of 13 items passed      0 ports meet logic with no buffer or pad between
   PASS  ir           2 of 2 items passed        0.790 % (at most 1), 5.53 mV at u_payload.u_high
   PASS  power        3 of 3 items passed        52.52 mW on the run test=workload, mode func, corner TT
   PASS  clocks       10 of 10 items passed      29.5 ps worst clock slew (at most 60)
   PASS  mutants      2 of 2 items passed        27 of 30 caught, 20 of 20 in control logic
   PASS  coverage     3 of 3 items passed        100 % of lines, 98.9 % of branches
   ERROR record       0 of 1 items passed        runs/signoff.csv has no row for esinor_channel
   SIGNOFF FAIL esinor_channel (not signed off): 27 passed; failed: record

Every check of the design passed. The port buffers and the second M5 strap over each
payload macro closed the two failures of the first run (8 unbuffered ports, 1.172% of
static drop). The mutant check, which caught 23 of 30 on the bench before the sequences
of the verification plan's last section, caught 27.

The one failure is bookkeeping: the record check compares a run's main figures with
``runs/signoff.csv``, which had no row for the channel, and the run was started without
``--record``. A second whole run with ``--record`` was started on the same layout and the
final bench. It was stopped after 37 minutes, in the timing audit, so that the top's whole
run could start in the time left. By then 21 checks had passed (among them bench, coverage,
gatesim, slack, electrical, ir, power, drc, lvs, equiv and rtl) and none had failed; mutants,
clocks, sdc, constrained, exceptions and record had not finished. The channel's figures are
therefore not recorded, and the miss stands in the pending list.

=============  =====================  ======================
Check          First run (partial)    This run
=============  =====================  ======================
electrical     fail (8 ports)         pass
ir             1.172%                 0.790%
rtl            fail (pairing)         pass
structure      fail (4 inputs)        pass
slack          36 of 36               36 of 36
mutants        not run                27 of 30, 20 of 20
drc, lvs       not run                pass
record         not run                fail (no row)
=============  =====================  ======================

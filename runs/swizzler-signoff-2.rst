Whole sign-off run of the swizzler
==================================

The swizzler of run record *Layout at RTL freeze* went through every check of the sign-off
command with its figures recorded (``signoff run signoff/esinor_swizzler.toml -j 6
--record``). It took 14 minutes and passed.

.. code-block:: text

   PASS  structure    7 of 7 items passed      208 constant outputs, 1 unread input, all listed
   PASS  electrical   13 of 13 items passed    0 ports meet logic with no buffer or pad between
   PASS  slack        30 of 30 items passed    worst setup +14.8 ps, worst hold +9.2 ps
   PASS  ir           2 of 2 items passed      0.495 % (at most 1), 3.46 mV at clkbuf_0__08034_
   PASS  power        3 of 3 items passed      15.18 mW on the run test=workload, mode func, corner TT
   PASS  clocks       10 of 10 items passed    35.0 ps worst clock slew (at most 60)
   PASS  mutants      2 of 2 items passed      28 of 30 caught, 19 of 20 in control logic
   PASS  coverage     3 of 3 items passed      99.1 % of lines, 98.8 % of branches
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS esinor_swizzler: 26 passed

The two failures of the first, partial run are closed: the 208 constant outputs are listed
with the plane access format as their reason, and placement now buffers every port (82
ports met logic directly before). The three surviving mutants all lie in the register
block: a descriptor write whose case item is stuck, the saturation bit of the drop counter,
and one bit of a layout register's load. They stay listed in the verification plan.

=============  =====================  ======================
Check          First run (partial)    This run
=============  =====================  ======================
structure      fail (208 outputs)     pass
electrical     fail (82 ports)        pass
slack          +18.7 / +9.9 ps        +14.8 / +9.2 ps
whole run      not run                SIGNOFF PASS
=============  =====================  ======================

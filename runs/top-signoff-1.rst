First whole sign-off run of the top
===================================

The top of run record *Layout at RTL freeze*, with the channel and the swizzler as hardened
blocks (their LEF, GDS and the Liberty view of each corner), went through the sign-off
command with its figures to be recorded (``signoff run signoff/esinor_top.toml -j 10
--record``). It took 64 minutes, most of it in the rule check of the routing and in DRC,
and ended ``SIGNOFF FAIL``: 24 checks passed and five failed.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed      timed by the partitions' Liberty views as given
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed        250.4 mW, each channel with the 52.52 mW of its own run
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed        on 252 of the die's 1,260 windows
   PASS  goals        3 of 3 items passed
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3932 ports meet logic with no buffer or pad between: axi0_araddr[0], ...
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 6656 crossings with no [[crossing]] entry: u_swizzler.plane_data[810] (asynchronous) to ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.7303 % (at most 2), 33.1 mV at u_channel3 (168.432, 61.378)
           fail drop/VSS: 4.4734 % (at most 2), 31.3 mV at u_channel1 (168.409, 275.698)
   FAIL  routing      5 of 8 items passed
           fail rules/Lef58EolKeepOut/M4: 3272 ..., M5: 642 ..., M6: 1446 ... (top wires against partition abstracts)
   FAIL  levels       1 of 2 items passed
           fail esinor_channel: build/signoff/esinor_channel/report.json says FAIL
   SIGNOFF FAIL esinor_top (not signed off): 24 passed; failed: crossings, routing, ir, electrical, levels

   figures: synth_cells=38515 die_area_um2=1.2302e+05 power_mw=250.36 setup_slack_ns=0.024002
            hold_slack_ns=0.010256 timed_endpoints=47446

Placement, size, structure, grid, design, rtl, parasitics, corners, equiv, coverage, macros,
gatesim, exceptions, constrained, sdc and lvs passed as well.

Five checks failed.

- **Port buffers.** Placement buffers the 112 top ports that meet the top's own cells, but
  a port that meets only a partition pin gets none, and 3,932 are of that kind. Each such
  partition pin has its own buffer just inside (both partitions pass this item), but the
  check sees the partition as logic. Buffers at the top would have to stand in the top's
  strip, since no rows lie in the 4 um gaps at the die edges, and would lengthen every AXI
  and intake path. Listed as pending.
- **Crossings.** The 208 ``plane_data`` bits that the swizzler ties to constants have no
  timing arc in its Liberty view, so the top reads them as asynchronous sources into the
  crossbar queues (208 bits x 32 queue slots = 6,656). A ``static`` crossing entry now lists
  them with that reason, and a run of the crossings check alone (``--only crossings``) then
  passed.
- **Static drop.** The top's share is 2.0%. With one feed point a bump, the drop was 4.73%
  (VDD) and 4.47% (VSS) at the channels' supply nodes. The feed points now model each bump as
  its 16 um pad on the M9 strap below it (points every 2 um), and a run of the power and ir
  checks alone then read VDD within 2.0% and VSS at 2.89%. The VSS rail has 40 bumps against
  54 for VDD, and the M8 and M9 mesh (1.6 um straps at a 16 um pitch) is too thin for it. A
  mesh of 2.0 um straps at 8 um was laid out (setup +20.6 ps, hold +10.2 ps, no router
  violations), but the ir run on it did not count the partitions' power, so its drop is not
  known, and the change was not kept. Listed as pending.
- **Routing rules.** The rule check found end-of-line keep-out markers between top wires and
  the partition abstracts at the partition pins (3,272 on M4, 642 on M5, 1,446 on M6). The
  router reported no violations, so it does not apply these rules against a block's pins and
  obstructions. Listed as pending.

- **Levels.** The swizzler's whole run passes this check. The channel's says FAIL, on its
  record check alone (run record *Whole sign-off run of the channel*). Listed as pending.

Setup and hold at the top are +24.0 ps and +10.3 ps by the partitions' views, in both modes
at every corner.

Dirty-victim fix through the channel's layout
=============================================

The fix for the dirty-victim sequence lets a resolving metadata lookup take its way ahead of
miss-table work, and lets a new lookup of an unqueued set go before the queue head, each with
a 63-cycle starvation bound. Its placement had been seen to lose slack on the metadata macro
inputs, so we took it through every layout stage of the channel with ``make
final-esinor_channel`` (4 threads), merged with the frozen design of commit 82ebbf2. For
comparison the same flow ran on the RTL of 82ebbf2. Its final DEF was byte for byte the one
of the layout at RTL freeze, so the flow repeats itself exactly and the builds below differ
by their RTL alone.

Fix as first written
--------------------

The fix met at the final stage, but with 12.7 ps less setup slack than the RTL before it:

.. code-block:: text

   worst slack max 0.8
   worst slack min 8.7
   [INFO DRT-0199]   Number of violations = 0.

The worst setup path runs from ``axi_rdata[97]`` into ``u_resp.rdata_q[97]``. It is an input
path that the hold repair padded with three buffers (194 ps at the slow corner), because its
flop sits behind a clock gate and a tree buffer placed after the gate. None of this logic was
changed, and the path only moved with the rest of the layout.

The fix's own cost shows at the metadata macros (read from the final database with the
flow's extraction). Their worst input fell from +32.1 ps to +12.6 ps (way 1 write data), and
it became the worst register-to-register path of the channel. It starts at the queue head (``u_meta.u_queue.head_q``), runs through the head's tag
compare and the per-way grant ``lookup_port``, and ends in the write-data select. Because a
lookup now went first, the full tag compare of both the head and the new lookup chose every
macro input, the write data among them.

Fix of the macro selects
------------------------

The miss-table and overlay work of each way is now chosen from early signals alone, and a
lookup that gets the way overrides only the enable, the write strobe, the address and the
drain grant in a last select. The write data does not look at lookups at all, since a lookup
never writes. Port order, same-set order and both starvation bounds are unchanged. The worst
macro input is then way 1's address at +21.0 ps, on a path from ``u_meta.u_miss.work_entry_q``
through the overlay's forced-drain compare, with no tag compare on it. The channel ends at
+15.6 ps setup (``axi_arready`` into ``u_issue.u_ar_queue.count_q[1]``) and +10.0 ps hold.

The sign-off command's timing and electrical checks (``signoff run
signoff/esinor_channel.toml --only slack,electrical``) pass on this layout, in both modes at
both corners:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 608 s
   PASS  slack        36 of 36 items passed, 610 s
   figures: period_ns=0.8333 setup_slack_ns=0.015401 hold_slack_ns=0.00963

Placement came out worse in this build (1,101 endpoints below zero at ideal clocks, spread
over the window's hold buckets, the AR queue and the miss table), and the clock tree and
routing stages repaired all of it. Placement slack of this flow is not a sign-off figure, and
the freeze layout also started from a negative one.

========================================  ================  ================  ====================
Figure                                    RTL before the    Fix as first      Fix with the macro
                                          fix (82ebbf2)     written           selects
========================================  ================  ================  ====================
Synthesized cells                         56,770            57,086            57,647
Placement setup WNS / TNS (ideal clocks)  -23.7 / -27.5 ps  -41.5 / -60.4 ps  -68.6 / -13,658.7 ps
Final setup WNS / hold WNS                +13.5 / +10.1 ps  +0.8 / +8.7 ps    +15.6 / +10.0 ps
Final setup, metadata macro inputs        +32.1 ps          +12.6 ps          +21.0 ps
Router violations                         0                 0                 0
Design area after placement               13,464 um²        13,537 um²        13,609 um²
========================================  ================  ================  ====================

Bench
-----

After the merge the bench list held 13 runs, one more than the sign-off command takes, so the
dirty-victim sequence now ends the ``+test=misses`` run. The design and bench checks pass on
the channel and top configurations with 12 runs. On the RTL before the fix the misses run
fails with 30 waiting hits on each channel. The metadata unit tests (18 runs) and the
channel core unit tests (5 runs) pass.

=====================================  ==================  ============
Figure                                 RTL before the fix  With the fix
=====================================  ==================  ============
``bench_quads_per_cycle``              2.000               2.000
``bench_issue_per_cycle``              1.000               1.000
``bench_latency_cycles`` (AxVALID)     10                  10
WVALID after accept                    12                  12
``bench_random_quads_per_cycle``       0.962               1.089
``bench_expansion_quads_per_cycle``    0.210               0.235
``bench_bucket_wait_cycles``           258                 298
=====================================  ==================  ============

Three bench figures moved by more than the 2% that the record check allows, so the bench
figures of the top and the swizzler in ``runs/signoff.csv`` were renewed (``--only bench
--record``). The channel has no recorded figures yet.

Coverage and mutants pass on the channel (``--only coverage,mutants``), but with four
survivors that the same check on the RTL of 82ebbf2 does not have, three of which the misses
run caught before the fix:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 584 s
   all pass 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

On the RTL of 82ebbf2 the draw catches 29 of 30 and 20 of 20. The survivors are listed in
the verification plan, section *Status*, and have no test yet.

Equivalence of the final netlist with the RTL passes (``make equivalence-esinor_channel``,
31 s), and every run passes on the synthesized and final netlists from three random starts
and from all ones (``--only gatesim``, 24 of 24 items, 1,123 s).

Not checked
-----------

The sign-off command's layout, power, DRC and LVS checks were not run on this layout, nor
was flat timing across the top. The channel's timing views and the top were not rebuilt
around the new channel, and the four mutant survivors have no test.

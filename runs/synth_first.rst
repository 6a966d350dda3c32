First synthesis of every level
==============================

The first synthesis of the complete RTL ran every level at the slow corner, with the LVT, RVT and SLVT
cells, scan-ready flops only and inferred clock gates. It had two jobs: to give the cell count that sets
``WINDOW_DEPTH``, and to show whether the levels come near the clock before layout.

The channel came out far above its plan. At 64 entries it has 95,631 cells, against the 55,000 of the
plan, and the window alone holds 9,849 of its 25,490 registers. The top's own logic came to 38,542 cells
and the swizzler to 20,536. Four channels at 64 entries would make 441,600 cells in all, so we built two
trial copies of the channel at 48 and 32 entries, with the package's default changed in a scratch copy.

=====================  ========  =========  ============  ===================
Channel                Cells     Registers  Area (um2)    Slack (estimate)
=====================  ========  =========  ============  ===================
WINDOW_DEPTH 64        95,631    25,490     16,866        missed by 379 ps
WINDOW_DEPTH 48        71,874    20,618     13,857        missed by 261 ps
WINDOW_DEPTH 32        58,742    16,563     11,622        missed by 139 ps
=====================  ========  =========  ============  ===================

The area excludes the four SRAMs of each channel (1,926 um2). With the swizzler and the top, the totals
are 441,600 cells at 64 entries, 346,600 at 48 and 294,100 at 32. A depth of 32, the lowest that the
specification accepts, is the one that comes nearest to 295,000.

The slack figures are the synthesis estimate (note FLOW-040), which includes buffering and a clock tree.
The worst channel paths at 64 entries run from ``u_window.column_clear_q`` through the picker to the
enables of the window's clock gates (-246 ps) and to ``u_issue.u_ar_queue.slot_q`` (-241 ps):

.. code-block:: text

   Path from u_window.column_clear_q[45]$_SDFF_PP0_/QN to clockgate$_2355/ENA: starts at 7.688,
   arrives at 868.112, is needed at 621.634, slack -246.478

We also built the channel without inferred clock gates. It grew to 119,512 cells, over the ceiling of
110,000, and missed by 308 ps instead of 379, so gating stays on and the enable paths go back to the RTL.

The SLVT share was 13.7% in the channel and 7.6% in the swizzler, well under the limit of 32%.

Not checked in this run: placed timing, and the size of the channel at 32 entries after scan, repair and
the clock tree. The trial copies were not proved equivalent, since they served only for the count.
